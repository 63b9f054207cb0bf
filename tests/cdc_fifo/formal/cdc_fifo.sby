[tasks]
prove unbounded
words unbounded
restart unbounded
bounded limited

[options]
unbounded: mode prove
limited: mode bmc
limited: depth 200
multiclock on

[engines]
unbounded: abc pdr
limited: abc bmc3

[script]
words: read_slang -D FORMAL_WORDS_ONLY -D FORMAL_LAG=1 sync_models.sv cdc_fifo.sv cdc_fifo_formal.sv --top cdc_fifo_formal -G HALF_MIN=1 -G HALF_MAX=2 -G SETTLE_STEPS=100 -G DEPTH=2 -G RESET_EDGES=8
restart: read_slang -D FORMAL_RESTART_ONLY -D FORMAL_LAG=1 sync_models.sv cdc_fifo.sv cdc_fifo_formal.sv --top cdc_fifo_formal -G HALF_MIN=1 -G HALF_MAX=2 -G SETTLE_STEPS=100 -G DEPTH=2 -G RESET_EDGES=8
prove: read_slang -D FORMAL_LAG=1 sync_models.sv cdc_fifo.sv cdc_fifo_formal.sv --top cdc_fifo_formal -G HALF_MIN=1 -G HALF_MAX=2 -G SETTLE_STEPS=100 -G DEPTH=2 -G RESET_EDGES=8
bounded: read_slang -D FORMAL_LAG=1 sync_models.sv cdc_fifo.sv cdc_fifo_formal.sv --top cdc_fifo_formal -G HALF_MIN=1 -G HALF_MAX=2 -G SETTLE_STEPS=100 -G DEPTH=2 -G RESET_EDGES=8
prep -top cdc_fifo_formal

[files]
sync_models.sv
../../../rtl/port/cdc_fifo.sv
cdc_fifo_formal.sv
