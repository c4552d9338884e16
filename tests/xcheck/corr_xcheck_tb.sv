`timescale 1ns/1ps

module corr_xcheck_tb;

  localparam real CCLK_HALF = 3.75;
  localparam real FCLK_HALF = 10.0;
  localparam real RESET_NS = 160.0;
  localparam real RUN_NS = 12000.0;
  localparam real BIST_NS = 2000.0;

  logic        cclk = 1'b0;
  logic        fclk = 1'b0;
  logic        crst_n;
  logic        frst_n;
  logic [1:0]  samples [4];
  logic        bist_en = 1'b0;
  logic        HSEL = 1'b0;
  logic [11:0] HADDR = 12'd0;
  logic [1:0]  HTRANS = 2'd0;
  logic        HWRITE = 1'b0;
  logic [31:0] HWDATA = 32'd0;
  wire         HREADY;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;
  wire         irq;
  wire  [31:0] bist_a_dout;
  wire  [31:0] bist_b_dout;
  wire  [9:0]  scan_out;

  bit          bad = 1'b0;
  bit          released = 1'b0;
  int          released_cycles = 0;
  int          unknown_count = 0;
  bit [31:0]   state = 32'h0bad_cafe;

  assign HREADY = HREADYOUT;

  corr_top dut (
    .cclk        (cclk),
    .crst_n      (crst_n),
    .smp_lsb_x   (samples[0]),
    .smp_lsb_y   (samples[1]),
    .smp_usb_x   (samples[2]),
    .smp_usb_y   (samples[3]),
    .tstb_sync   (1'b0),
    .tstb_blank  (1'b0),
    .fclk        (fclk),
    .frst_n      (frst_n),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (HWRITE),
    .HSIZE       (3'd2),
    .HBURST      (3'd0),
    .HPROT       (4'd3),
    .HWDATA      (HWDATA),
    .HREADY      (HREADY),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .irq         (irq),
    .bist_en     (bist_en),
    .bist_sel    (3'd0),
    .bist_a_men  (1'b0),
    .bist_a_wen  (1'b0),
    .bist_a_ren  (1'b0),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_a_addr (8'd0),
    .bist_b_addr (8'd0),
    .bist_din    (32'd0),
    .bist_bm     (32'd0),
    .bist_a_dout (bist_a_dout),
    .bist_b_dout (bist_b_dout),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  always #(CCLK_HALF) cclk = ~cclk;

  initial begin
    #(3.1);
    forever #(FCLK_HALF) fclk = ~fclk;
  end

  // samples from a generator, changed at the falling edge
  always @(negedge cclk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    for (int s = 0; s < 4; s++)
      samples[s] = state[2 * s +: 2];
  end

  // control outputs after the fabric reset has been released for two cycles
  always @(posedge fclk) begin
    if (released) begin
      if (released_cycles >= 2 && (^{HREADYOUT, HRESP, irq}) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("unknown control output at %0t: HREADYOUT %b HRESP %b irq %b", $realtime, HREADYOUT, HRESP, irq);
      end
      released_cycles++;
    end
  end

  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
    @(posedge fclk);
    #1;
    HSEL = 1'b1;
    HTRANS = 2'b10;
    HADDR = address;
    HWRITE = write;
    @(posedge fclk);
    #1;
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWDATA = write ? data : 32'd0;
    for (int i = 0; i < 100 && HREADYOUT !== 1'b1; i++) begin
      @(posedge fclk);
      #1;
    end
    if (!write)
      $display("read %03x: %h %s", address, HRDATA, HRESP === 1'b0 ? "OKAY" : HRESP === 1'b1 ? "ERROR" : "unknown");
  endtask

  initial begin
    bad = $test$plusargs("bad");
    for (int s = 0; s < 4; s++)
      samples[s] = 2'd0;

    // the bad run leaves frst_n high, so the fabric never leaves its unknown start
    crst_n = 1'b0;
    frst_n = bad ? 1'b1 : 1'b0;
    #(RESET_NS);
    crst_n = 1'b1;
    frst_n = 1'b1;
    released = 1'b1;

    transfer(1'b0, 12'h018, 32'd0);
    transfer(1'b1, 12'h004, 32'd64);
    transfer(1'b1, 12'h014, 32'd7);
    transfer(1'b1, 12'h000, 32'hf);
    transfer(1'b0, 12'h00c, 32'd0);
    transfer(1'b0, 12'h020, 32'd0);
    transfer(1'b1, 12'h004, 32'd5);
    transfer(1'b0, 12'h03c, 32'd0);
    #(RUN_NS);

    // BIST aborts the integration, which raises irq
    @(negedge cclk);
    bist_en = 1'b1;
    #(BIST_NS);
    @(negedge cclk);
    bist_en = 1'b0;
    #(RUN_NS);
    transfer(1'b0, 12'h00c, 32'd0);
    transfer(1'b0, 12'h010, 32'd0);
    transfer(1'b0, 12'h020, 32'd0);
    #(100.0);

    if (unknown_count == 0) begin
      $display("XCHECK PASS: HREADYOUT, HRESP and irq known at all %0d fclk edges after release", released_cycles - 2);
      $finish;
    end
    $display("XCHECK FAIL: %0d fclk edges with an unknown control output", unknown_count);
    $fatal(1);
  end

endmodule
