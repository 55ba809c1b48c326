`timescale 1ns/1ps

// Each gated block publishes its port beats on the falling edge, and a checker bound into each
// aec_clock_gate judges every rising edge of the gate's clock against them.
package aec_gate_watch;

  typedef struct packed {
    bit         arriving;                       // input beat or control taken at the next edge
    bit         leaving;                        // output beat that the next edge retires
    bit         busy;                           // a CMAC operation arrives or is in flight
    bit         reset;
    logic [4:0] frame;                          // clear pass and frame index of a partition
    int         pipeline;                       // 0 for a partition
  } ports_t;

  typedef struct {
    int     pipeline;
    longint edges;
    longint open_edges;
    int     gaps;                               // idle gaps between frames, each closed
    longint lead_min;                           // open edges ahead of a frame's first beat
    longint lead_max;
    longint lag_min;                            // edges from a frame's last beat to the close
    longint lag_max;
  } gate_t;

  ports_t ports [string];
  int cmacs_busy [string];                      // CMACs of a partition with an operation in flight
  gate_t gates [string];
  int failures = 0;

  function automatic string parent(string path, int levels);
    int cut;
    cut = path.len();
    for (int i = path.len() - 1; i >= 0 && levels > 0; i--)
      if (path[i] == ".") begin
        cut = i;
        levels--;
      end
    return path.substr(0, cut - 1);
  endfunction

  function automatic void fail(string gate, string message);
    failures++;
    if (failures <= 20) $display("GATE FAIL: %0.3f ns, %s: %s", $realtime, gate, message);
  endfunction

endpackage

module aec_gate_ports #(
  parameter int PIPELINE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       arriving,
  input logic       leaving,
  input logic [4:0] frame
);

  string block;
  string partition;
  bit [7:0] history = '0;                       // arrivals at the last edges, newest in bit 0
  bit busy = 0;

  initial begin
    block = aec_gate_watch::parent($sformatf("%m"), 1);
    partition = aec_gate_watch::parent(block, 2);
  end

  // A CMAC counts as busy for the edge that takes its operation and for PIPELINE edges after it.
  always @(negedge clk) begin
    bit now_busy;
    now_busy = PIPELINE > 0 && rst_n && (arriving || (history & 8'((1 << PIPELINE) - 1)) != 0);
    aec_gate_watch::ports[block] = '{arriving, leaving, now_busy, !rst_n, frame, PIPELINE};
    if (PIPELINE > 0 && now_busy != busy) begin
      if (!aec_gate_watch::cmacs_busy.exists(partition)) aec_gate_watch::cmacs_busy[partition] = 0;
      aec_gate_watch::cmacs_busy[partition] += now_busy ? 1 : -1;
    end
    busy = now_busy;
    history = rst_n ? {history[6:0], arriving} : '0;
  end

endmodule

module aec_gate_check (
  input logic clk,
  input logic test_enable,
  input logic gclk
);

  localparam int RESET_TREE_EDGES = 4;

  string gate;
  string block;
  aec_gate_watch::ports_t now;
  aec_gate_watch::gate_t stats;
  bit known = 0;
  bit test = 0;
  bit cmacs_busy = 0;
  longint edge_count = 0;
  longint opens = 0;
  longint opens_judged = 0;

  // Frame state of a partition
  bit live = 0;
  int reset_edges = 0;
  logic [4:0] frame = '0;
  bit in_frame = 0;
  bit after_reset = 1;
  longint first_beat = 0;
  longint last_beat = -1;
  longint previous_last = -1;
  longint last_closed = -1;
  longint gap_close = -1;
  longint unclosed = -1;                        // first beat of a frame that no close preceded

  initial begin
    gate = aec_gate_watch::parent($sformatf("%m"), 1);
    block = aec_gate_watch::parent(gate, 1);
    stats = '{0, 0, 0, 0, -1, -1, -1, -1};
  end

  // The port record was written on the falling edge before this one, so it holds what this edge takes.
  always @(posedge clk) begin
    edge_count++;
    test = test_enable;
    known = aec_gate_watch::ports.exists(block);
    if (known) now = aec_gate_watch::ports[block];
    cmacs_busy = aec_gate_watch::cmacs_busy.exists(block) && aec_gate_watch::cmacs_busy[block] > 0;
    if (!known && edge_count == 8) aec_gate_watch::fail(gate, $sformatf("no port record from %s", block));
  end

  always @(posedge gclk) opens++;

  // A gate that is open at a rising edge passes it to gclk during the high phase.
  always @(negedge clk) begin
    bit open;
    open = opens != opens_judged;
    opens_judged = opens;
    if (known) judge(open);
  end

  function automatic void note_frame_edges(longint lead, longint lag);
    stats.gaps++;
    if (stats.lead_min < 0 || lead < stats.lead_min) stats.lead_min = lead;
    if (lead > stats.lead_max) stats.lead_max = lead;
    if (stats.lag_min < 0 || lag < stats.lag_min) stats.lag_min = lag;
    if (lag > stats.lag_max) stats.lag_max = lag;
  endfunction

  function automatic void judge(bit open);
    bit beat;

    // Reset holds every gate open once it has passed the partition's reset receive flop.
    if (now.reset) begin
      live = 1;
      reset_edges++;
      if (reset_edges >= 3 && !open) aec_gate_watch::fail(gate, "closed while the core reset is held");
      frame = now.frame;
      in_frame = 0;
      after_reset = 1;
      last_beat = -1;
      previous_last = -1;
      gap_close = -1;
      unclosed = -1;
      return;
    end
    reset_edges = 0;
    if (!live) return;

    // A core reset clears the sequencer's frame index two edges before it reaches the partition's
    // reset port, so a frame that begins without a close is judged only if no reset follows.
    if (unclosed >= 0 && edge_count - unclosed >= RESET_TREE_EDGES) begin
      aec_gate_watch::fail(gate, $sformatf("stayed open through the %0d edges from the last beat of a frame to the first beat of the next",
                                           unclosed - previous_last));
      unclosed = -1;
    end

    // Every edge
    stats.pipeline = now.pipeline;
    stats.edges++;
    if (open) stats.open_edges++;
    if (!open && now.arriving)
      aec_gate_watch::fail(gate, "an input beat reached its block with the gate closed");
    else if (!open && now.leaving)
      aec_gate_watch::fail(gate, "closed while its block still held an output beat");
    else if (!open && now.pipeline > 0 && now.busy)
      aec_gate_watch::fail(gate, "closed with an operation in the pipeline");
    else if (!open && now.pipeline == 0 && cmacs_busy)
      aec_gate_watch::fail(gate, "closed with an operation in one of its CMACs");
    else if (open && now.pipeline > 0 && !now.busy && !test)
      aec_gate_watch::fail(gate, "open with the pipeline empty");

    // Frames of a partition
    beat = now.arriving || now.leaving || cmacs_busy;
    if (now.pipeline == 0) begin
      if (now.frame != frame) begin
        frame = now.frame;
        if (in_frame) previous_last = last_beat;
        in_frame = 0;
      end
      if (beat && !in_frame) begin
        if (!after_reset && gap_close < 0) unclosed = edge_count;
        else if (!after_reset) note_frame_edges(edge_count - last_closed - 1, gap_close - previous_last);
        in_frame = 1;
        after_reset = 0;
        first_beat = edge_count;
      end else if (beat && last_closed > first_beat) begin
        aec_gate_watch::fail(gate, $sformatf("closed %0d edges after the first beat of its frame", last_closed - first_beat));
        first_beat = edge_count;
      end
      if (beat) begin
        last_beat = edge_count;
        gap_close = -1;
      end
    end

    if (!open) begin
      last_closed = edge_count;
      if (gap_close < 0) gap_close = edge_count;
    end
    aec_gate_watch::gates[gate] = stats;
  endfunction

endmodule

// SUMMARY
module aec_gate_report;

  final begin
    int partitions;
    int cmacs;
    longint cmac_edges;
    longint cmac_open;
    partitions = 0;
    cmacs = 0;
    cmac_edges = 0;
    cmac_open = 0;
    foreach (aec_gate_watch::gates[name]) begin
      aec_gate_watch::gate_t gate;
      gate = aec_gate_watch::gates[name];
      if (gate.pipeline == 0) begin
        partitions++;
        $display("GATE %s: open on %0d of %0d edges, closed in %0d idle gaps, %0d to %0d edges after the last beat of a frame, open %0d to %0d edges ahead of the first beat of the next",
                 name, gate.open_edges, gate.edges, gate.gaps, gate.lag_min, gate.lag_max, gate.lead_min, gate.lead_max);
      end else begin
        cmacs++;
        cmac_edges += gate.edges;
        cmac_open += gate.open_edges;
      end
    end
    if (cmacs > 0)
      $display("GATE CMACs: %0d gates open on %0d of %0d edges of their partitions' clocks", cmacs, cmac_open, cmac_edges);
    if (partitions + cmacs == 0) aec_gate_watch::fail("aec_top", "no clock gate was judged");
    $display("GATE SUMMARY: %0d partition gates and %0d CMAC gates judged, %0d failures", partitions, cmacs,
             aec_gate_watch::failures);
  end

endmodule

// BINDS
bind aec_lane aec_gate_ports u_gate_ports (
  .clk      (clk),
  .rst_n    (rst_n),
  .arriving (micin_valid || bc_valid || ctl_clear || ctl_bin_start),
  .leaving  (err_valid),
  .frame    ({ctl_clear, ctl_frame})
);

bind aec_shared aec_gate_ports u_gate_ports (
  .clk      (clk),
  .rst_n    (rst_n),
  .arriving (refin_valid || step_valid || avg_valid || ctl_clear || ctl_bin_start),
  .leaving  (bc0_valid || bc1_valid || bc2_valid || bc3_valid),
  .frame    ({ctl_clear, ctl_frame})
);

bind aec_cmac aec_gate_ports #(.PIPELINE(aec_pkg::CMAC_LATENCY)) u_gate_ports (
  .clk      (clk),
  .rst_n    (rst_n),
  .arriving (op_valid),
  .leaving  (res_valid),
  .frame    (5'd0)
);

bind aec_clock_gate aec_gate_check u_gate_check (
  .clk         (clk),
  .test_enable (test_enable),
  .gclk        (gclk)
);

bind aec_top aec_gate_report u_gate_report ();
