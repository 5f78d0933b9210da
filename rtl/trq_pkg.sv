// Shared types and functions

package trq_pkg;

  // Look up the quantizer scale of a code
  function automatic logic [6:0] quantiser_scale(input logic [4:0] code, input logic q_scale_type);
    logic [6:0] scale;
    if (!q_scale_type) begin
      scale = {1'b0, code, 1'b0};
    end else begin
      unique case (code)
        5'd0:    scale = 7'd0;
        5'd1:    scale = 7'd1;
        5'd2:    scale = 7'd2;
        5'd3:    scale = 7'd3;
        5'd4:    scale = 7'd4;
        5'd5:    scale = 7'd5;
        5'd6:    scale = 7'd6;
        5'd7:    scale = 7'd7;
        5'd8:    scale = 7'd8;
        5'd9:    scale = 7'd10;
        5'd10:   scale = 7'd12;
        5'd11:   scale = 7'd14;
        5'd12:   scale = 7'd16;
        5'd13:   scale = 7'd18;
        5'd14:   scale = 7'd20;
        5'd15:   scale = 7'd22;
        5'd16:   scale = 7'd24;
        5'd17:   scale = 7'd28;
        5'd18:   scale = 7'd32;
        5'd19:   scale = 7'd36;
        5'd20:   scale = 7'd40;
        5'd21:   scale = 7'd44;
        5'd22:   scale = 7'd48;
        5'd23:   scale = 7'd52;
        5'd24:   scale = 7'd56;
        5'd25:   scale = 7'd64;
        5'd26:   scale = 7'd72;
        5'd27:   scale = 7'd80;
        5'd28:   scale = 7'd88;
        5'd29:   scale = 7'd96;
        5'd30:   scale = 7'd104;
        default: scale = 7'd112;
      endcase
    end
    return scale;
  endfunction

  // Lane parameters of a header
  typedef struct packed {
    logic       q_scale_type;
    logic [4:0] code;
    logic [7:0] lambda;
  } trq_lane_parameters_t;

  // Coefficient fields for the bank write and the totals
  typedef struct packed {
    logic [2:0] block;
    logic       block_end;
    logic       macroblock_end;
    logic [8:0] stripe;
  } trq_lane_record_t;

  // One slot of the lane pipeline. A header carries its lane parameters in the payload, so that every stage
  // takes those of its own macroblock while the next one is already behind it.
  typedef struct packed {
    logic        coefficient;
    logic        header;
    logic        set;
    logic        intra;
    logic        first;
    logic        intra_dc;
    logic [13:0] payload;
  } trq_lane_item_t;

  // Empty a slot on a clear
  function automatic trq_lane_item_t lane_item_cleared(input trq_lane_item_t item, input logic clear);
    trq_lane_item_t result;
    result = item;
    if (clear) begin
      result.coefficient = 1'b0;
      result.header      = 1'b0;
    end
    return result;
  endfunction

endpackage
