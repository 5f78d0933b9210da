// Test clock multiplexer

module trq_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock
);

  // Keep a kit mux at the root so that the tree starts at a known cell
  sg13g2_mux2_2 u_cell (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (select),
    .X  (clock)
  );

endmodule
