// Reset synchronizer whose output follows the reset port in test mode.
module ght_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic synchronized;
  logic functional_mode;

  ght_sync u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reset_n),
    .q(synchronized)
  );

  // BYPASS
  // The multiplexer is built from kit cells, because synthesis otherwise adds a consensus
  // term that lets the raw port reach the registers with test mode held off.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(reset_n),
    .B1(functional_mode),
    .B2(synchronized),
    .Y(sync_reset_n)
  );

endmodule
