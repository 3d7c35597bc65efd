// Reset release stage for one floorplan region: asynchronous assert, release one core cycle after its source
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_n <= 1'b0;
    end else begin
      release_n <= 1'b1;
    end
  end

  // Test mode takes the pad reset directly, so a shifted value never resets a domain
  sg13g2_mux2_2 u_test_mux (
    .A0 (release_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
