module corr_delay_line
  import corr_pkg::*;
(
  input  logic              clk,
  input  logic              line_clk,
  input  logic              rst_n,
  input  logic [1:0]        in_x,
  input  logic [1:0]        in_y,
  input  logic              in_valid,
  output logic [2*LAGS-1:0] tap_x,
  output logic [2*LAGS-1:0] tap_y,
  output logic [LAGS-1:0]   tap_valid
);

  logic [1:0]          entry_x;
  logic [1:0]          entry_y;
  logic                entry_valid;
  logic [2*LAGS-3:0]   line_x;
  logic [2*LAGS-3:0]   line_y;
  logic [LAGS-2:0]     line_valid;

  // the entry register stays on the tile clock so that a valid sample can enter a stopped line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_x <= '0;
      entry_y <= '0;
      entry_valid <= 1'b0;
    end else begin
      entry_x <= in_x;
      entry_y <= in_y;
      entry_valid <= in_valid;
    end
  end

  // gated stages
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_x <= '0;
      line_y <= '0;
      line_valid <= '0;
    end else begin
      line_x <= tap_x[2*LAGS-3:0];
      line_y <= tap_y[2*LAGS-3:0];
      line_valid <= tap_valid[LAGS-2:0];
    end
  end

  assign tap_x = {line_x, entry_x};
  assign tap_y = {line_y, entry_y};
  assign tap_valid = {line_valid, entry_valid};

endmodule
