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

  // BENCH PHASE RULE
  // The bench's own rule wants 588 ps phases at pcsN_tx_clk, which holds only for ideal clocks.
  // With SDF delays it is held off, and the phases are judged here against those of a stretch
  // without a switch. The bench turns its checks on all at once, so the ring master's flag
  // marks the start of watching in that case.
  bit delays = $test$plusargs("rate_switch_sdf");

  initial if (delays) force zinnia_fcle_tb.watch_clocks = 1'b0;

  function automatic bit watching();
    return delays ? zinnia_fcle_tb.u_ring.check_enable : zinnia_fcle_tb.watch_clocks;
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

  // PCSN_TX_CLK
  longint pin_last_rise [4] = '{-1, -1, -1, -1};
  longint pin_last_fall [4] = '{-1, -1, -1, -1};
  longint pin_last_high [4] = '{NONE, NONE, NONE, NONE};
  longint pin_last_low [4] = '{NONE, NONE, NONE, NONE};
  longint pin_run_high [4] = '{NONE, NONE, NONE, NONE};
  longint pin_run_low [4] = '{NONE, NONE, NONE, NONE};

  // STRETCH BEFORE THE FIRST SWITCH
  // Index 0 is the mux output, 1 the pcsN_tx_clk pin.
  longint stretch_from [4] = '{-1, -1, -1, -1};
  longint stretch_to [4] = '{-1, -1, -1, -1};
  int     stretch_cycles [4] = '{0, 0, 0, 0};
  longint stretch_high_min [4][2] = '{default: NONE};
  longint stretch_high_max [4][2] = '{default: 0};
  longint stretch_low_min [4][2] = '{default: NONE};
  longint stretch_low_max [4][2] = '{default: 0};

  function automatic bit in_stretch(int port);
    return watching() && switches[port] == 0;
  endfunction

  function automatic void stretch_phase(int port, int point, bit high, longint length);
    if (stretch_from[port] < 0) stretch_from[port] = now_ps();
    stretch_to[port] = now_ps();
    if (high) begin
      if (length < stretch_high_min[port][point]) stretch_high_min[port][point] = length;
      if (length > stretch_high_max[port][point]) stretch_high_max[port][point] = length;
    end else begin
      if (length < stretch_low_min[port][point]) stretch_low_min[port][point] = length;
      if (length > stretch_low_max[port][point]) stretch_low_max[port][point] = length;
    end
  endfunction

  // SWITCH IN PROGRESS
  bit     open [4] = '{0, 0, 0, 0};
  longint start [4];
  longint resume [4];
  longint after_resume [4];
  longint switch_high [4];
  longint switch_low [4];
  longint switch_pin_high [4];
  longint switch_pin_low [4];
  int     old_period [4];
  int     new_period [4];
  int     resets_before [4];
  int     switch_both_events [4];
  longint switch_both_ps [4];
  int     frames_at_start [4][4];

  // Frames moved by a port's link in both directions, counted by its peer
  function automatic int link_frames(int port);
    return links[port].frames_sent + links[port].frames_from_port;
  endfunction

  task automatic close_switch(int port);
    string recovery;
    string first_period;
    #(WINDOW / 1000.0);
    recovery = resume[port] < 0 ? "none"
             : $sformatf("%0.2f", real'(resume[port] + new_period[port] - start[port]) / real'(PERIOD_32));
    first_period = after_resume[port] < 0 ? "none" : $sformatf("%0d", after_resume[port] - resume[port]);
    $display("RATE_SWITCH port %0d switch %0d time_ns %0.3f direction %s min_high_ps %0d min_low_ps %0d pin_high_ps %0d pin_low_ps %0d recovery_lclk32 %s first_period_ps %s expected_period_ps %0d both_gates_events %0d both_gates_ps %0d link_resets %0d frames_at_start %0d %0d %0d %0d",
             port, switches[port], real'(start[port]) / 1000.0, new_period[port] == PERIOD_32 ? "64->32" : "32->64",
             switch_high[port], switch_low[port], switch_pin_high[port], switch_pin_low[port], recovery, first_period,
             new_period[port], switch_both_events[port],
             switch_both_ps[port], links[port].link_resets_seen - resets_before[port], frames_at_start[port][0],
             frames_at_start[port][1], frames_at_start[port][2], frames_at_start[port][3]);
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
          switch_pin_high[port] = pin_last_high[port];
          switch_pin_low[port] = pin_last_low[port];
          resets_before[port] = links[port].link_resets_seen;
          switch_both_events[port] = 0;
          switch_both_ps[port] = 0;
          for (int other = 0; other < 4; other++) frames_at_start[port][other] = link_frames(other);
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
        if (in_stretch(port)) begin
          stretch_phase(port, 0, 0, last_low[port]);
          stretch_cycles[port]++;
        end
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
        if (in_stretch(port)) stretch_phase(port, 0, 1, last_high[port]);
        if (open[port] && last_high[port] < switch_high[port]) switch_high[port] = last_high[port];
      end
      last_fall[port] = now;
    end

    always @(mux_clk[port])
      if (watching() && $isunknown(mux_clk[port])) unknown_edges[port]++;

    // FORWARDED CLOCK AT THE PIN
    always @(posedge zinnia_fcle_tb.tx_clks[port]) begin
      automatic longint now = now_ps();
      if (pin_last_fall[port] >= 0) begin
        pin_last_low[port] = now - pin_last_fall[port];
        if (watching() && pin_last_low[port] < pin_run_low[port]) pin_run_low[port] = pin_last_low[port];
        if (open[port] && pin_last_low[port] < switch_pin_low[port]) switch_pin_low[port] = pin_last_low[port];
        if (in_stretch(port)) stretch_phase(port, 1, 0, pin_last_low[port]);
      end
      pin_last_rise[port] = now;
    end

    always @(negedge zinnia_fcle_tb.tx_clks[port]) begin
      automatic longint now = now_ps();
      if (pin_last_rise[port] >= 0) begin
        pin_last_high[port] = now - pin_last_rise[port];
        if (watching() && pin_last_high[port] < pin_run_high[port]) pin_run_high[port] = pin_last_high[port];
        if (open[port] && pin_last_high[port] < switch_pin_high[port]) switch_pin_high[port] = pin_last_high[port];
        if (in_stretch(port)) stretch_phase(port, 1, 1, pin_last_high[port]);
      end
      pin_last_fall[port] = now;
    end

    always @(zinnia_fcle_tb.tx_clks[port])
      if (watching() && $isunknown(zinnia_fcle_tb.tx_clks[port])) unknown_edges[port]++;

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
    for (int port = 0; port < 4; port++) begin
      $display("RATE_SWITCH_PORT port %0d switches %0d overlapping %0d min_high_ps %0d min_low_ps %0d pin_high_ps %0d pin_low_ps %0d unknown_edges %0d both_gates_events %0d both_gates_ps %0d link_resets %0d activations %0d frames %0d",
               port, switches[port], overlaps[port], run_high[port], run_low[port], pin_run_high[port], pin_run_low[port],
               unknown_edges[port], run_both_events[port], run_both_ps[port], links[port].link_resets_seen,
               links[port].activations, link_frames(port));
      $display("RATE_SWITCH_STRETCH port %0d from_ns %0.3f to_ns %0.3f cycles %0d mux_high_ps %0d %0d mux_low_ps %0d %0d pin_high_ps %0d %0d pin_low_ps %0d %0d",
               port, real'(stretch_from[port]) / 1000.0, real'(stretch_to[port]) / 1000.0, stretch_cycles[port],
               stretch_high_min[port][0], stretch_high_max[port][0], stretch_low_min[port][0], stretch_low_max[port][0],
               stretch_high_min[port][1], stretch_high_max[port][1], stretch_low_min[port][1], stretch_low_max[port][1]);
    end
    $display("RATE_SWITCH_ERRORS %0d", error_count);
  end

endmodule
