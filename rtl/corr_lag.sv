module corr_lag
  import corr_pkg::*;
(
  input  logic                auto_clk,
  input  logic                cross_clk,
  input  logic                auto_chain_clk,
  input  logic                cross_chain_clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                load,
  input  logic                cross_on,
  input  logic [1:0]          bc_x,
  input  logic [1:0]          bc_y,
  input  logic                bc_valid,
  input  logic [1:0]          tap_x,
  input  logic [1:0]          tap_y,
  input  logic                tap_valid,
  input  logic [SUM_BITS-1:0] xx_in,
  input  logic [SUM_BITS-1:0] yy_in,
  input  logic [SUM_BITS-1:0] xy_in,
  input  logic [SUM_BITS-1:0] yx_in,
  output logic [SUM_BITS-1:0] xx_out,
  output logic [SUM_BITS-1:0] yy_out,
  output logic [SUM_BITS-1:0] xy_out,
  output logic [SUM_BITS-1:0] yx_out
);

  // exact product of two sample codes, zero when not valid
  function automatic logic [4:0] product(input logic [1:0] a, input logic [1:0] b, input logic valid);
    logic [4:0] magnitude;
    case ({a[0], b[0]})
      2'b00: magnitude = 5'd1;
      2'b11: magnitude = 5'd9;
      default: magnitude = 5'd3;
    endcase
    if (!valid) begin
      product = '0;
    end else if (a[1] ^ b[1]) begin
      product = -magnitude;
    end else begin
      product = magnitude;
    end
  endfunction

  logic product_valid;
  logic cross_valid;

  assign product_valid = bc_valid & tap_valid;
  assign cross_valid = product_valid & cross_on;

  // cross operand isolation
  logic [1:0] cross_bc_x;
  logic [1:0] cross_bc_y;
  logic [1:0] cross_tap_x;
  logic [1:0] cross_tap_y;

  assign cross_bc_x = bc_x & {2{cross_on}};
  assign cross_bc_y = bc_y & {2{cross_on}};
  assign cross_tap_x = tap_x & {2{cross_on}};
  assign cross_tap_y = tap_y & {2{cross_on}};

  // products
  logic [4:0] xx_product;
  logic [4:0] yy_product;
  logic [4:0] xy_product;
  logic [4:0] yx_product;

  assign xx_product = product(bc_x, tap_x, product_valid);
  assign yy_product = product(bc_y, tap_y, product_valid);
  assign xy_product = product(cross_bc_x, cross_tap_y, cross_valid);
  assign yx_product = product(cross_bc_y, cross_tap_x, cross_valid);

  // sums including this cycle's product
  // every product is odd, so bit 0 of a sum is the parity of the step's valid products, the same for xx and yy and
  // for xy and yx; one flop of each pair holds it, which saves a flop that toggled at every valid product
  logic [SUM_BITS-1:0] xx_acc;
  logic [SUM_BITS-1:1] yy_acc;
  logic [SUM_BITS-1:0] xy_acc;
  logic [SUM_BITS-1:1] yx_acc;
  logic [SUM_BITS-1:0] xx_sum;
  logic [SUM_BITS-1:0] yy_sum;
  logic [SUM_BITS-1:0] xy_sum;
  logic [SUM_BITS-1:0] yx_sum;

  assign xx_sum = xx_acc + {{(SUM_BITS-5){xx_product[4]}}, xx_product};
  assign yy_sum = {yy_acc, xx_acc[0]} + {{(SUM_BITS-5){yy_product[4]}}, yy_product};
  assign xy_sum = xy_acc + {{(SUM_BITS-5){xy_product[4]}}, xy_product};
  assign yx_sum = {yx_acc, xy_acc[0]} + {{(SUM_BITS-5){yx_product[4]}}, yx_product};

  // lag gates
  logic auto_gclk;
  logic cross_gclk;

  corr_clock_gate u_auto_gate (
    .clk         (auto_clk),
    .enable      (product_valid | load | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (auto_gclk)
  );

  corr_clock_gate u_cross_gate (
    .clk         (cross_clk),
    .enable      (cross_valid | load | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (cross_gclk)
  );

  // accumulators
  always_ff @(posedge auto_gclk or negedge rst_n) begin
    if (!rst_n) begin
      xx_acc <= '0;
      yy_acc <= '0;
    end else if (load) begin
      xx_acc <= '0;
      yy_acc <= '0;
    end else begin
      xx_acc <= xx_sum;
      yy_acc <= yy_sum[SUM_BITS-1:1];
    end
  end

  always_ff @(posedge cross_gclk or negedge rst_n) begin
    if (!rst_n) begin
      xy_acc <= '0;
      yx_acc <= '0;
    end else if (load) begin
      xy_acc <= '0;
      yx_acc <= '0;
    end else begin
      xy_acc <= xy_sum;
      yx_acc <= yx_sum[SUM_BITS-1:1];
    end
  end

  // shift chain words
  always_ff @(posedge auto_chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      xx_out <= '0;
      yy_out <= '0;
    end else if (load) begin
      xx_out <= xx_sum;
      yy_out <= yy_sum;
    end else begin
      xx_out <= xx_in;
      yy_out <= yy_in;
    end
  end

  always_ff @(posedge cross_chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      xy_out <= '0;
      yx_out <= '0;
    end else if (load) begin
      xy_out <= xy_sum;
      yx_out <= yx_sum;
    end else begin
      xy_out <= xy_in;
      yx_out <= yx_in;
    end
  end

endmodule
