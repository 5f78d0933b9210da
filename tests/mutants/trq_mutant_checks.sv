// Checks bound into the RTL

`timescale 1ns/1ps

// Lane slots through the write and block stages
module trq_slot_check
  import trq_pkg::*;
(
  input logic           clk,
  input logic           rst_n,
  input logic           sync_clear,
  input trq_lane_item_t in_item,
  input trq_lane_item_t write_item,
  input trq_lane_item_t block_item
);

  logic [1:0] in_slot;
  logic [1:0] write_slot;
  logic [1:0] block_slot;
  logic [1:0] write_expected;
  logic [1:0] block_expected;
  logic       armed = 1'b0;
  int         cleared = 0;
  string      fault;

  assign in_slot    = {in_item.coefficient, in_item.header};
  assign write_slot = {write_item.coefficient, write_item.header};
  assign block_slot = {block_item.coefficient, block_item.header};

  function automatic string slot_name(input logic [1:0] slot);
    case (slot)
      2'b00:   return "no slot";
      2'b01:   return "a header";
      2'b10:   return "a coefficient";
      default: return "a coefficient and a header";
    endcase
  endfunction

  function automatic string mismatch(input string stage, input logic [1:0] found, input logic [1:0] expected);
    return $sformatf("%s stage holds %s where the stage ahead sent %s", stage, slot_name(found),
                     slot_name(expected));
  endfunction

  // A slot moves on one stage a cycle, and a clear empties every stage. Sample in mid-cycle, clear of the
  // gated clock edges.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed = 1'b0;
    end else begin
      fault = "";
      if (armed && write_slot != write_expected)
        fault = mismatch("write", write_slot, write_expected);
      else if (armed && block_slot != block_expected)
        fault = mismatch("block", block_slot, block_expected);
      if (fault != "") begin
        $display("%t  error: %s", $realtime, fault);
        $display("BENCH FAIL %m: %s", fault);
        $finish;
      end
      if (sync_clear && (in_slot != 2'b00 || write_slot != 2'b00))
        cleared++;
      write_expected = sync_clear ? 2'b00 : in_slot;
      block_expected = sync_clear ? 2'b00 : write_slot;
      armed = 1'b1;
    end
  end

  // Show whether a clear found slots to empty
  final
    $display("CLEARED %m %0d", cleared);

endmodule

// Write port of a two-port SRAM
module trq_write_check (
  input logic        write_clk,
  input logic        write,
  input logic [8:0]  write_address,
  input logic [31:0] write_mask
);

  // Every write must set some bit, since a field writes only the words that it touches
  always @(negedge write_clk) begin
    if (write === 1'b1 && write_mask === 32'd0) begin
      $display("%t  error: write of address %0d with an empty mask", $realtime, write_address);
      $display("BENCH FAIL %m: write of address %0d with an empty mask", write_address);
      $finish;
    end
  end

endmodule

// Rising edges of a clock in the workload's traffic and idle windows
module trq_window_edges (
  input logic clock
);

  longint traffic_edges = 0;
  longint pending_edges = 0;
  longint idle_edges = 0;
  int     transfers_seen = 0;

  // Count an edge to the traffic window only once a later word has left the transmit port, since the
  // window ends at the last one
  always @(posedge clock) begin
    if (trq_mutant_tb.transfers != transfers_seen) begin
      traffic_edges += pending_edges;
      pending_edges = 0;
      transfers_seen = trq_mutant_tb.transfers;
    end
    if (trq_mutant_tb.in_traffic)
      pending_edges++;
    if (trq_mutant_tb.in_idle)
      idle_edges++;
  end

  always @(posedge trq_mutant_tb.in_idle) begin
    if (trq_mutant_tb.transfers != transfers_seen)
      traffic_edges += pending_edges;
    pending_edges = 0;
  end

  final
    if (trq_mutant_tb.windows_seen)
      $display("EDGES %m %0d %0d", traffic_edges, idle_edges);

endmodule
