// Reset bypass multiplexer

module trq_reset_mux (
  input  logic functional_reset_n,
  input  logic test_reset_n,
  input  logic select,
  output logic reset_n
);

  // Keep a kit mux so that no gate on the reset net can pulse
  sg13g2_mux2_2 u_cell (
    .A0 (functional_reset_n),
    .A1 (test_reset_n),
    .S  (select),
    .X  (reset_n)
  );

endmodule
