module ogd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  // assertion and release both take the second edge, so the domain and its ports see rst only
  // just after a clock edge
  ogd_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // test bypass
  assign rst = test_mode ? !rst_n_async : !rst_n_sync;

endmodule
