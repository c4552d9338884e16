module corr_tile (input logic clk, input logic rst_n, input logic step_load, input logic cross_en, input logic [1:0] bc_x, input logic [1:0] bc_y, input logic bc_valid, input logic [1:0] dly_in_x, input logic [1:0] dly_in_y, input logic dly_in_valid, output logic [1:0] dly_out_x, output logic [1:0] dly_out_y, output logic dly_out_valid, output logic [12:0] dump_data, output logic dump_valid, input logic scan_en, input logic scan_mode, input logic [3:0] scan_in, output logic [3:0] scan_out);

  import corr_pkg::*;

  // each copy of the broadcast register drives LAGS / COPIES lag cells
  localparam int COPIES = 8;

  // control registers
  logic load_q;
  logic cross_en_q;
  logic bc_valid_q;

  // keep on the procedure, not the variable, so that synthesis does not merge the copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      cross_en_q <= 1'b0;
      bc_valid_q <= 1'b0;
    end else begin
      load_q <= step_load;
      cross_en_q <= cross_en;
      bc_valid_q <= bc_valid;
    end
  end

  // broadcast register copies
  logic [COPIES-1:0]   copy_load;
  logic [COPIES-1:0]   copy_cross_en;
  logic [2*COPIES-1:0] copy_x;
  logic [2*COPIES-1:0] copy_y;
  logic [COPIES-1:0]   copy_valid;

  for (genvar q = 0; q < COPIES; q++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_load[q] <= 1'b0;
        copy_cross_en[q] <= 1'b0;
        copy_x[2*q +: 2] <= '0;
        copy_y[2*q +: 2] <= '0;
        copy_valid[q] <= 1'b0;
      end else begin
        copy_load[q] <= step_load;
        copy_cross_en[q] <= cross_en;
        copy_x[2*q +: 2] <= bc_x;
        copy_y[2*q +: 2] <= bc_y;
        copy_valid[q] <= bc_valid;
      end
    end
  end

  // delay line
  logic              line_gclk;
  logic [2*LAGS-1:0] tap_x;
  logic [2*LAGS-1:0] tap_y;
  logic [LAGS-1:0]   tap_valid;
  logic              line_busy;

  assign line_busy = |tap_valid;

  corr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_busy | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (line_gclk)
  );

  corr_delay_line u_line (
    .clk       (clk),
    .line_clk  (line_gclk),
    .rst_n     (rst_n),
    .in_x      (dly_in_x),
    .in_y      (dly_in_y),
    .in_valid  (dly_in_valid),
    .tap_x     (tap_x),
    .tap_y     (tap_y),
    .tap_valid (tap_valid)
  );

  assign dly_out_x = tap_x[2*LAGS-1 -: 2];
  assign dly_out_y = tap_y[2*LAGS-1 -: 2];
  assign dly_out_valid = tap_valid[LAGS-1];

  // step control and dump
  logic                auto_now;
  logic                cross_now;
  logic                auto_enable;
  logic                cross_enable;
  logic                auto_chain_enable;
  logic                cross_chain_enable;
  logic [SUM_BITS-1:0] xx_word [LAGS];
  logic [SUM_BITS-1:0] yy_word [LAGS];
  logic [SUM_BITS-1:0] xy_word [LAGS];
  logic [SUM_BITS-1:0] yx_word [LAGS];

  assign auto_now = bc_valid_q & line_busy;
  assign cross_now = auto_now & cross_en_q;

  corr_dump u_dump (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (load_q),
    .cross_en           (cross_en_q),
    .auto_now           (auto_now),
    .cross_now          (cross_now),
    .auto_head          (xx_word[0]),
    .cross_head         (xy_word[0]),
    .auto_enable        (auto_enable),
    .cross_enable       (cross_enable),
    .auto_chain_enable  (auto_chain_enable),
    .cross_chain_enable (cross_chain_enable),
    .dump_data          (dump_data),
    .dump_valid         (dump_valid)
  );

  // root gates
  logic auto_gclk;
  logic cross_gclk;
  logic auto_chain_gclk;
  logic cross_chain_gclk;

  corr_clock_gate u_auto_gate (
    .clk         (clk),
    .enable      (auto_enable),
    .test_enable (scan_mode),
    .gclk        (auto_gclk)
  );

  corr_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (cross_enable),
    .test_enable (scan_mode),
    .gclk        (cross_gclk)
  );

  corr_clock_gate u_auto_chain_gate (
    .clk         (clk),
    .enable      (auto_chain_enable),
    .test_enable (scan_mode),
    .gclk        (auto_chain_gclk)
  );

  corr_clock_gate u_cross_chain_gate (
    .clk         (clk),
    .enable      (cross_chain_enable),
    .test_enable (scan_mode),
    .gclk        (cross_chain_gclk)
  );

  // lag cells
  // the auto chain runs XX lag 0 to LAGS-1, then YY, and the cross chain XY, then YX
  for (genvar j = 0; j < LAGS; j++) begin : g_lag
    localparam int COPY = j * COPIES / LAGS;

    logic [SUM_BITS-1:0] xx_next;
    logic [SUM_BITS-1:0] yy_next;
    logic [SUM_BITS-1:0] xy_next;
    logic [SUM_BITS-1:0] yx_next;

    if (j < LAGS - 1) begin : g_link
      assign xx_next = xx_word[j+1];
      assign yy_next = yy_word[j+1];
      assign xy_next = xy_word[j+1];
      assign yx_next = yx_word[j+1];
    end else begin : g_turn
      assign xx_next = yy_word[0];
      assign yy_next = '0;
      assign xy_next = yx_word[0];
      assign yx_next = '0;
    end

    corr_lag u_lag (
      .auto_clk        (auto_gclk),
      .cross_clk       (cross_gclk),
      .auto_chain_clk  (auto_chain_gclk),
      .cross_chain_clk (cross_chain_gclk),
      .rst_n           (rst_n),
      .scan_mode       (scan_mode),
      .load            (copy_load[COPY]),
      .cross_on        (copy_cross_en[COPY]),
      .bc_x            (copy_x[2*COPY +: 2]),
      .bc_y            (copy_y[2*COPY +: 2]),
      .bc_valid        (copy_valid[COPY]),
      .tap_x           (tap_x[2*j +: 2]),
      .tap_y           (tap_y[2*j +: 2]),
      .tap_valid       (tap_valid[j]),
      .xx_in           (xx_next),
      .yy_in           (yy_next),
      .xy_in           (xy_next),
      .yx_in           (yx_next),
      .xx_out          (xx_word[j]),
      .yy_out          (yy_word[j]),
      .xy_out          (xy_word[j]),
      .yx_out          (yx_word[j])
    );
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
