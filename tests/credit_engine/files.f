rtl/port/credit_engine.sv
tests/credit_engine/credit_engine_tb.sv
