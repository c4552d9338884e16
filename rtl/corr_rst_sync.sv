module corr_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic       clear_n;
  logic [1:0] stage;

  // scan mode holds the chain out of reset so that it shifts like any other flop
  assign clear_n = arst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = stage[1] | scan_mode;

endmodule
