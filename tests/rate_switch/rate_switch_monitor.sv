// Phases of each port's lclk mux output and the recovery after every rate switch, on the port netlist.
`timescale 1ns/1ps

module rate_switch_monitor;

  import fcle_model::*;

  localparam int     PERIOD_64 = 1176;                  // ps
  localparam int     PERIOD_32 = 2352;
  localparam longint WINDOW = 16 * PERIOD_32;
  localparam longint NONE = 64'h7FFF_FFFF_FFFF_FFFF;

  // PROBES
  // The include is written from the netlist and drives mux_clk and ctrl_speed.
  wire [3:0] mux_clk;                                   // u_clocking.u_mux.u_or/Y
  wire [3:0] ctrl_speed;                                // CTRL speed bit in the lclk domain
  wire [3:0] gate_enable64;                             // u_clocking.u_gate64.u_icg/ENA
  wire [3:0] gate_enable32;                             // u_clocking.u_gate32.u_icg/ENA

  `include "rate_switch_probes.svh"

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit watching();
    return zinnia_fcle_tb.watch_clocks;
  endfunction

  // RUN-WIDE STATE
  longint last_rise [4] = '{-1, -1, -1, -1};
  longint last_fall [4] = '{-1, -1, -1, -1};
  longint last_high [4] = '{NONE, NONE, NONE, NONE};
  longint last_low [4] = '{NONE, NONE, NONE, NONE};
  longint run_high [4] = '{NONE, NONE, NONE, NONE};
  longint run_low [4] = '{NONE, NONE, NONE, NONE};
  int     unknown_edges [4] = '{0, 0, 0, 0};
  int     switches [4] = '{0, 0, 0, 0};
  int     overlaps [4] = '{0, 0, 0, 0};
  longint both_since [4] = '{-1, -1, -1, -1};
  int     run_both_events [4] = '{0, 0, 0, 0};
  longint run_both_ps [4] = '{0, 0, 0, 0};

  // SWITCH IN PROGRESS
  bit     open [4] = '{0, 0, 0, 0};
  longint start [4];
  longint resume [4];
  longint after_resume [4];
  longint switch_high [4];
  longint switch_low [4];
  int     old_period [4];
  int     new_period [4];
  int     resets_before [4];
  int     switch_both_events [4];
  longint switch_both_ps [4];

  task automatic close_switch(int port);
    string recovery;
    string first_period;
    #(WINDOW / 1000.0);
    recovery = resume[port] < 0 ? "none"
             : $sformatf("%0.2f", real'(resume[port] + new_period[port] - start[port]) / real'(PERIOD_32));
    first_period = after_resume[port] < 0 ? "none" : $sformatf("%0d", after_resume[port] - resume[port]);
    $display("RATE_SWITCH port %0d switch %0d time_ns %0.3f direction %s min_high_ps %0d min_low_ps %0d recovery_lclk32 %s first_period_ps %s expected_period_ps %0d both_gates_events %0d both_gates_ps %0d link_resets %0d",
             port, switches[port], real'(start[port]) / 1000.0, new_period[port] == PERIOD_32 ? "64->32" : "32->64",
             switch_high[port], switch_low[port], recovery, first_period, new_period[port], switch_both_events[port],
             switch_both_ps[port], links[port].link_resets_seen - resets_before[port]);
    open[port] = 0;
  endtask

  for (genvar port = 0; port < 4; port++) begin : g_port

    // CTRL write reaching the lclk domain
    always @(ctrl_speed[port]) begin
      if (watching() && !$isunknown(ctrl_speed[port])) begin
        if (open[port]) overlaps[port]++;
        else begin
          switches[port]++;
          open[port] = 1;
          start[port] = now_ps();
          resume[port] = -1;
          after_resume[port] = -1;
          new_period[port] = ctrl_speed[port] ? PERIOD_32 : PERIOD_64;
          old_period[port] = ctrl_speed[port] ? PERIOD_64 : PERIOD_32;

          // The edge that loaded CTRL has passed already, so the window takes the phases just before it.
          switch_high[port] = last_high[port];
          switch_low[port] = last_low[port];
          resets_before[port] = links[port].link_resets_seen;
          switch_both_events[port] = 0;
          switch_both_ps[port] = 0;
          fork
            close_switch(port);
          join_none
        end
      end
    end

    // MUX OUTPUT
    always @(posedge mux_clk[port]) begin
      automatic longint now = now_ps();
      if (last_fall[port] >= 0) begin
        last_low[port] = now - last_fall[port];
        if (watching() && last_low[port] < run_low[port]) run_low[port] = last_low[port];
        if (open[port]) begin
          if (last_low[port] < switch_low[port]) switch_low[port] = last_low[port];

          // The first rise after the stretched low of the switch carries the first cycle at the new rate.
          if (resume[port] < 0 && now > start[port] && 4 * last_low[port] > 5 * (old_period[port] / 2))
            resume[port] = now;
          else if (resume[port] >= 0 && after_resume[port] < 0)
            after_resume[port] = now;
        end
      end
      last_rise[port] = now;
    end

    always @(negedge mux_clk[port]) begin
      automatic longint now = now_ps();
      if (last_rise[port] >= 0) begin
        last_high[port] = now - last_rise[port];
        if (watching() && last_high[port] < run_high[port]) run_high[port] = last_high[port];
        if (open[port] && last_high[port] < switch_high[port]) switch_high[port] = last_high[port];
      end
      last_fall[port] = now;
    end

    always @(mux_clk[port])
      if (watching() && $isunknown(mux_clk[port])) unknown_edges[port]++;

    // BREAK BEFORE MAKE
    // Both enables high at once is an error even for no time at all, because with real delays the
    // two gated clocks then overlap at the OR.
    always @(gate_enable64[port] or gate_enable32[port]) begin
      automatic longint now = now_ps();
      automatic bit both = gate_enable64[port] === 1'b1 && gate_enable32[port] === 1'b1;
      if (watching()) begin
        if ($isunknown({gate_enable64[port], gate_enable32[port]})) unknown_edges[port]++;
        if (both && both_since[port] < 0) begin
          both_since[port] = now;
          run_both_events[port]++;
          if (open[port]) switch_both_events[port]++;
        end else if (!both && both_since[port] >= 0) begin
          run_both_ps[port] += now - both_since[port];
          if (open[port]) switch_both_ps[port] += now - both_since[port];
          both_since[port] = -1;
        end
      end
    end
  end

  // SUMMARY
  final begin
    for (int port = 0; port < 4; port++)
      $display("RATE_SWITCH_PORT port %0d switches %0d overlapping %0d min_high_ps %0d min_low_ps %0d unknown_edges %0d both_gates_events %0d both_gates_ps %0d link_resets %0d activations %0d",
               port, switches[port], overlaps[port], run_high[port], run_low[port], unknown_edges[port],
               run_both_events[port], run_both_ps[port], links[port].link_resets_seen, links[port].activations);
    $display("RATE_SWITCH_ERRORS %0d", error_count);
  end

endmodule
