// Weight matrices

module trq_matrix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_toggle,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        intra,
  input  logic [5:0]  position,
  output logic [7:0]  weight
);

  logic        write_toggle_sync;
  logic        write_seen;
  logic        write_strobe;
  logic        clock_test_enable;
  logic [15:0] words [64];
  logic [15:0] word;

  // Detect SPI writes
  trq_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle_sync;
    end
  end

  assign write_strobe = write_toggle_sync ^ write_seen;

  // Run the word clocks while the domain is in reset, so that simulators that act on reset edges alone still load the reset weights
  assign clock_test_enable = scan_en | ~rst_n;

  // Store each pair of weights behind its own clock gate, since a write is rare
  for (genvar n = 0; n < 64; n++) begin : gen_word
    logic word_clk;
    logic [15:0] stored;

    trq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_strobe & (write_address == 7'(n))),
      .test_enable (clock_test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 16'h1010;
      end else begin
        stored <= write_data;
      end
    end

    assign words[n] = stored;
  end

  // Look up the weight of a position, intra matrix first
  assign word = words[{~intra, position[5:1]}];
  assign weight = position[0] ? word[15:8] : word[7:0];

endmodule
