// Run-level code length

module trq_vlc_length (
  input  logic        intra,
  input  logic [5:0]  run,
  input  logic [10:0] level,
  output logic [4:0]  length
);

  localparam logic [4:0] ESCAPE = 5'd24;

  // Short rows of both tables by level, padded with escapes
  localparam logic [4:0] RUN0_NONINTRA [16] = '{24, 3, 5, 6, 8, 9, 9, 11, 13, 13, 13, 13, 14, 14, 14, 14};
  localparam logic [4:0] RUN0_INTRA    [16] = '{24, 3, 4, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9, 9, 9, 9};
  localparam logic [4:0] RUN1_NONINTRA [32] = '{24, 4, 7, 9, 11, 13, 14, 14, 16, 16, 16, 16, 16, 16, 16, 17,
                                                17, 17, 17, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24};
  localparam logic [4:0] RUN1_INTRA    [32] = '{24, 4, 6, 8, 9, 9, 14, 14, 16, 16, 16, 16, 16, 16, 16, 17,
                                                17, 17, 17, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24, 24};
  localparam logic [4:0] RUN2_NONINTRA [8]  = '{24, 5, 8, 11, 13, 14, 24, 24};
  localparam logic [4:0] RUN2_INTRA    [8]  = '{24, 6, 8, 9, 11, 14, 24, 24};
  localparam logic [4:0] RUN3          [8]  = '{24, 6, 9, 13, 14, 24, 24, 24};

  logic        level_in_range;
  logic [5:0]  index;

  assign level_in_range = (level[10:6] == 5'd0);
  assign index = level[5:0];

  // Look up the row of the run
  always_comb begin
    length = ESCAPE;
    if (level_in_range) begin
      unique case (run)
        6'd0: begin
          if (index <= 6'd15) begin
            length = intra ? RUN0_INTRA[index[3:0]] : RUN0_NONINTRA[index[3:0]];
          end else if (index <= 6'd31) begin
            length = 5'd15;
          end else if (index <= 6'd40) begin
            length = 5'd16;
          end
        end
        6'd1: begin
          if (index <= 6'd31) begin
            length = intra ? RUN1_INTRA[index[4:0]] : RUN1_NONINTRA[index[4:0]];
          end
        end
        6'd2: begin
          if (index <= 6'd7) begin
            length = intra ? RUN2_INTRA[index[2:0]] : RUN2_NONINTRA[index[2:0]];
          end
        end
        6'd3: begin
          if (index <= 6'd7) begin
            length = RUN3[index[2:0]];
          end
        end
        6'd4: begin
          unique case (index)
            6'd1:    length = intra ? 5'd7 : 5'd6;
            6'd2:    length = intra ? 5'd9 : 5'd11;
            6'd3:    length = 5'd13;
            default: length = ESCAPE;
          endcase
        end
        6'd5: begin
          unique case (index)
            6'd1:    length = 5'd7;
            6'd2:    length = intra ? 5'd10 : 5'd11;
            6'd3:    length = 5'd14;
            default: length = ESCAPE;
          endcase
        end
        6'd6: begin
          unique case (index)
            6'd1:    length = intra ? 5'd8 : 5'd7;
            6'd2:    length = 5'd13;
            6'd3:    length = 5'd17;
            default: length = ESCAPE;
          endcase
        end
        6'd7, 6'd8: begin
          unique case (index)
            6'd1:    length = (intra || run[3]) ? 5'd8 : 5'd7;
            6'd2:    length = 5'd13;
            default: length = ESCAPE;
          endcase
        end
        6'd9, 6'd10: begin
          unique case (index)
            6'd1:    length = (intra || run[0]) ? 5'd8 : 5'd9;
            6'd2:    length = 5'd14;
            default: length = ESCAPE;
          endcase
        end
        6'd11, 6'd12, 6'd13: begin
          unique case (index)
            6'd1:    length = 5'd9;
            6'd2:    length = 5'd17;
            default: length = ESCAPE;
          endcase
        end
        6'd14, 6'd15: begin
          unique case (index)
            6'd1:    length = intra ? 5'd10 : 5'd11;
            6'd2:    length = 5'd17;
            default: length = ESCAPE;
          endcase
        end
        6'd16: begin
          unique case (index)
            6'd1:    length = 5'd11;
            6'd2:    length = 5'd17;
            default: length = ESCAPE;
          endcase
        end
        default: begin
          if (index == 6'd1) begin
            if (run <= 6'd21) begin
              length = 5'd13;
            end else if (run <= 6'd26) begin
              length = 5'd14;
            end else if (run <= 6'd31) begin
              length = 5'd17;
            end
          end
        end
      endcase
    end
  end

endmodule
