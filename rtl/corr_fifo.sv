module corr_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 33
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wclr,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [4:0]       wr_space,
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rclr,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             scan_mode
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] rd_gray_wside;
  logic [PW-1:0] rd_bin_wside;
  logic [PW-1:0] wr_used_next;
  logic [PW-1:0] space_next;
  logic          push;

  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] wr_gray_rside;
  logic          out_valid;
  logic          stored_empty;
  logic          load;
  logic          pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // write side
  assign push        = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + PW'(push);

  for (genvar i = 0; i < PW; i++) begin : g_rd_ptr_sync
    corr_sync #(.STAGES(4)) u_sync (
      .clk   (wclk),
      .rst_n (wrst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_wside[i])
    );
  end

  always_comb begin
    rd_bin_wside[PW-1] = rd_gray_wside[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      rd_bin_wside[i] = rd_bin_wside[i+1] ^ rd_gray_wside[i];
    end
  end

  // space from the lagging read pointer, never above the truth
  assign wr_used_next = wr_bin_next - rd_bin_wside;
  assign space_next   = PW'(DEPTH) - wr_used_next;

  // full in reset and clear, because the read side can still be taking words
  // out for a few cycles before it sees the reset, and no entry may change then
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_space <= '0;
      wr_full  <= 1'b1;
    end else if (wclr) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_space <= '0;
      wr_full  <= 1'b1;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_bin_next ^ (wr_bin_next >> 1);
      wr_space <= 5'(space_next);
      wr_full  <= space_next == '0;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    corr_clock_gate u_gate (
      .clk         (wclk),
      .enable      (push && wr_bin[AW-1:0] == AW'(i)),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    // no reset, the pointers alone say which entries hold data
    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // read side
  for (genvar i = 0; i < PW; i++) begin : g_wr_ptr_sync
    corr_sync #(.STAGES(4)) u_sync (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_rside[i])
    );
  end

  assign stored_empty = rd_gray == wr_gray_rside;
  assign pop          = rd_en & out_valid;
  assign load         = ~stored_empty & (~out_valid | pop);
  assign rd_bin_next  = rd_bin + PW'(1);

  // output register, loaded only from entries that the synchronized write pointer covers
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
      rd_data   <= '0;
    end else if (rclr) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else if (load) begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= rd_bin_next ^ (rd_bin_next >> 1);
      out_valid <= 1'b1;
      rd_data   <= storage[rd_bin[AW-1:0]];
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  assign rd_empty = ~out_valid | rclr;

endmodule
