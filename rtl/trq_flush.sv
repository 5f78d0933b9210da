// FIFO flush handshake, core side

module trq_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic keep,
  input  logic acknowledge,
  output logic open,
  output logic settled,
  output logic releasing,
  output logic done,
  output logic flush
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RELEASE
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic [2:0] settle_count;

  trq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign open = (state != RELEASE);
  assign settled = (settle_count == 3'd4);
  assign releasing = (state == HOLD) & settled & ~keep;
  assign done = (state == RELEASE) & ~acknowledge_sync;

  // Step the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      flush <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            flush <= 1'b1;
          end
        end
        HOLD: begin
          if (releasing) begin
            state <= RELEASE;
            flush <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          flush <= 1'b0;
        end
      endcase
    end
  end

  // Count four cycles after the acknowledge, so the far pointer has settled at zero in its synchronizer; a join starts the count again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (state != HOLD || start || !acknowledge_sync) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

endmodule
