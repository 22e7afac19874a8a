// Reset synchronizer: asserts at once, releases after two edges, bypassed in test mode
module obe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic functional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass mux as kit cells. Written as RTL, synthesis merged the raw reset into
  // the functional term, and case analysis on test_mode no longer cut it.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(stage2),
    .Y(rst_sync_n)
  );

endmodule
