// Host beats waiting for a cycle in which the writer owns their bank pair.
module tx_write_buffer (
  input  logic         clk,
  input  logic         srst_n,

  // NEW BEAT
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [1:0]   push_port,
  input  logic [5:0]   push_row,
  input  logic         push_pair,
  input  logic [4:0]   push_seq,
  output logic         full,

  // BEAT FOR THE NEXT ACCESS
  input  logic         pop_pair,                // the pair the writer owns in the next cycle
  output logic         pop_valid,
  output logic [255:0] pop_data,
  output logic [1:0]   pop_port,
  output logic [5:0]   pop_row,

  // COMPLETION
  input  logic [4:0]   check_seq,
  output logic         check_clear              // no beat up to check_seq is waiting
);

  localparam int ENTRIES = 4;

  logic [255:0]       entry_data [ENTRIES];
  logic [1:0]         entry_port [ENTRIES];
  logic [5:0]         entry_row [ENTRIES];
  logic [4:0]         entry_seq [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pair;
  logic [ENTRIES-1:0] older [ENTRIES];          // older[i][j]: entry i came before entry j

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] pop_select;
  logic [ENTRIES-1:0] open_entry;
  logic [ENTRIES-1:0] push_select;
  logic [ENTRIES-1:0] waiting;
  logic [4:0]         seq_distance [ENTRIES];

  // POP
  // The oldest beat for the pair goes first. Beats of one port alternate pairs, so four entries
  // hold the worst mix the host can send at one beat a cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_pair[i] == pop_pair;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      pop_select[i] = match[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && match[j] && older[j][i]) begin
          pop_select[i] = 1'b0;
        end
      end
    end
  end

  assign pop_valid = |match;

  always_comb begin
    pop_data = '0;
    pop_port = '0;
    pop_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pop_select[i]) begin
        pop_data = entry_data[i];
        pop_port = entry_port[i];
        pop_row = entry_row[i];
      end
    end
  end

  // PUSH
  // A new beat takes a free entry, or the entry that leaves in the same cycle.
  always_comb begin
    open_entry = ~entry_valid | pop_select;
    push_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (open_entry[i]) begin
        push_select = '0;
        push_select[i] = 1'b1;
      end
    end
  end

  // Every entry is taken and none of them leaves this cycle.
  assign full = &entry_valid && !pop_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && push_select[i]) begin
          entry_valid[i] <= 1'b1;
          for (int j = 0; j < ENTRIES; j++) begin
            older[i][j] <= 1'b0;
            older[j][i] <= j != i;
          end
        end else if (pop_select[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && push_select[i]) begin
        entry_data[i] <= push_data;
        entry_port[i] <= push_port;
        entry_row[i] <= push_row;
        entry_pair[i] <= push_pair;
        entry_seq[i] <= push_seq;
      end
    end
  end

  // COMPLETION
  // Sequence numbers wrap at 32, and no two waiting beats are 16 apart.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      seq_distance[i] = check_seq - entry_seq[i];
      waiting[i] = entry_valid[i] && !seq_distance[i][4];
    end
  end

  assign check_clear = waiting == '0;

endmodule
