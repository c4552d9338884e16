`timescale 1ns/1ps

module scan_tb;

  parameter string LEVEL = "tile";

  localparam int CHAINS = LEVEL == "top" ? 10 : 4;
  localparam int MAX_CYCLES = 16384;
  localparam int PATTERN = 256;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift clock, both domains in phase
  always #20 clock = ~clock;

  // every functional input is left unknown, so that a chain can only be filled through its scan path
  if (LEVEL == "top") begin : g_top
    corr_top dut (
      .cclk        (clock),
      .crst_n      (1'b0),
      .smp_lsb_x   (2'bx),
      .smp_lsb_y   (2'bx),
      .smp_usb_x   (2'bx),
      .smp_usb_y   (2'bx),
      .tstb_sync   (1'bx),
      .tstb_blank  (1'bx),
      .fclk        (clock),
      .frst_n      (1'b0),
      .HSEL        (1'bx),
      .HADDR       (12'bx),
      .HTRANS      (2'bx),
      .HWRITE      (1'bx),
      .HSIZE       (3'bx),
      .HBURST      (3'bx),
      .HPROT       (4'bx),
      .HWDATA      (32'bx),
      .HREADY      (1'bx),
      .HRDATA      (),
      .HREADYOUT   (),
      .HRESP       (),
      .irq         (),
      .bist_en     (1'bx),
      .bist_sel    (3'bx),
      .bist_a_men  (1'bx),
      .bist_a_wen  (1'bx),
      .bist_a_ren  (1'bx),
      .bist_b_men  (1'bx),
      .bist_b_wen  (1'bx),
      .bist_b_ren  (1'bx),
      .bist_a_addr (8'bx),
      .bist_b_addr (8'bx),
      .bist_din    (32'bx),
      .bist_bm     (32'bx),
      .bist_a_dout (),
      .bist_b_dout (),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_tile
    // the top holds the tile's reset high in scan mode
    corr_tile dut (
      .clk           (clock),
      .rst_n         (1'b1),
      .step_load     (1'bx),
      .cross_en      (1'bx),
      .bc_x          (2'bx),
      .bc_y          (2'bx),
      .bc_valid      (1'bx),
      .dly_in_x      (2'bx),
      .dly_in_y      (2'bx),
      .dly_in_valid  (1'bx),
      .dly_out_x     (),
      .dly_out_y     (),
      .dly_out_valid (),
      .dump_data     (),
      .dump_valid    (),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  int                length [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    int longest;
    int failed;
    int value;

    // chain lengths counted from the netlist
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SCAN FAIL no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = longest + PATTERN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL chains too long for %0d cycles", MAX_CYCLES);
      $finish;
    end

    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
    end

    // shift mode
    scan_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clock);

    // one pseudo-random bit a cycle into every chain, driven and sampled at the falling edge
    for (int n = 1; n <= cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[n][c] = lfsr[c][0];
      end
      scan_in = sent[n];
      @(negedge clock);
      seen[n] = scan_out;
    end

    // a bit sent before rising edge n leaves the last flop after rising edge n + length - 1
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int checked;
      int wrong;
      int unknown;
      int first_wrong;

      checked = 0;
      wrong = 0;
      unknown = 0;
      first_wrong = 0;
      for (int n = length[c]; n <= cycles; n++) begin
        logic out;
        logic expected;

        out = seen[n][c];
        expected = sent[n - length[c] + 1][c];
        checked++;
        // compared by hand, because icarus 13 counts every bit 0 as unknown through $isunknown(seen[n][c])
        if (out !== 1'b0 && out !== 1'b1) begin
          unknown++;
        end
        if (out !== expected) begin
          wrong++;
          if (first_wrong == 0) begin
            first_wrong = n;
          end
        end
      end
      if (length[c] == 0 || wrong != 0 || unknown != 0) begin
        failed++;
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong (first at cycle %0d), %0d unknown: FAIL",
                 c, length[c], checked, wrong, first_wrong, unknown);
      end else begin
        $display("chain %0d: length %0d, %0d bits checked, none wrong or unknown: PASS", c, length[c], checked);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
