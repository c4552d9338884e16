module corr_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [12:0] dump_data,
  input  logic        dump_valid,
  input  logic        dump_start,
  input  logic        dump_active,
  input  logic        dump_first,
  input  logic        dump_bank,
  input  logic        stop,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  output logic        mem_rd_en,
  output logic [7:0]  mem_rd_addr,
  input  logic [31:0] mem_rd_data,
  output logic        mem_wr_en,
  output logic [7:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data
);

  // word i arrives in phase i and is written at the end of phase i + 4:
  // capture, SRAM read, read register, add, write
  logic       busy;
  logic [7:0] count;
  logic       take;
  logic [6:0] word;
  logic       capture;
  logic       fetch;

  // the dumped step's first flag and bank, copied beside the engine, since
  // the timer's copies reach all six engines and their gate enables from the
  // middle of the strip; the timer changes both only at its decision point,
  // phase 252, three cycles before a dump window opens, so a copy one cycle
  // late holds the same value wherever it is used; the copies are kept, since
  // synthesis would otherwise merge the six into one
  logic first;
  logic bank;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      bank  <= 1'b0;
    end else begin
      first <= dump_first;
      bank  <= dump_bank;
    end
  end

  assign take    = dump_start | (busy & ~count[7]);
  assign word    = dump_start ? 7'd0 : count[6:0];
  assign capture = take & dump_active & ~stop & (dump_valid | first);
  assign fetch   = take & dump_active & ~first & dump_valid;

  // word counter, clocked in the dump window
  logic count_clk;

  corr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (dump_start | busy | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else begin
      busy  <= dump_start | (busy && count != 8'd131);
      count <= dump_start ? 8'd1 : count + 8'd1;
    end
  end

  // add, with the upper 19 bits chosen from their neighbours, since a 13-bit
  // addend moves them by one at most
  logic [2:0]       stage_write;
  logic [2:0][12:0] stage_data;
  logic [12:0]      addend;
  logic [13:0]      low_sum;
  logic [18:0]      high;
  logic [18:0]      ones_below;
  logic [18:0]      zeros_below;
  logic [18:0]      high_sum;

  assign addend = stage_data[2];
  assign high   = read_data[31:13];

  // the low carry and the runs of ones and zeros above it are Kogge-Stone
  // prefixes whose joins are kept, since ABC folded the plain add and
  // reductions into one ripple of about 30 cells from the read register to
  // the write data, the top's slowest path
  logic [12:0]      propagate;
  logic [4:0][12:0] group_generate;
  logic [4:0][12:0] group_propagate;
  logic [5:0][18:0] ones_run;
  logic [5:0][18:0] zeros_run;

  assign propagate          = read_data[12:0] ^ addend;
  assign group_generate[0]  = read_data[12:0] & addend;
  assign group_propagate[0] = propagate;
  assign ones_run[0]        = high;
  assign zeros_run[0]       = ~high;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar i = 0; i < 19; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        (* keep *) logic ones_node;
        (* keep *) logic zeros_node;

        assign ones_node              = ones_run[level][i] & ones_run[level][i-(1<<level)];
        assign zeros_node             = zeros_run[level][i] & zeros_run[level][i-(1<<level)];
        assign ones_run[level+1][i]   = ones_node;
        assign zeros_run[level+1][i]  = zeros_node;
      end else begin : g_pass
        assign ones_run[level+1][i]  = ones_run[level][i];
        assign zeros_run[level+1][i] = zeros_run[level][i];
      end
      if (level < 4 && i < 13) begin : g_carry
        if (i >= (1 << level)) begin : g_join
          (* keep *) logic generate_node;
          (* keep *) logic propagate_node;

          assign generate_node  = group_generate[level][i]
                                | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
          assign propagate_node = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
          assign group_generate[level+1][i]  = generate_node;
          assign group_propagate[level+1][i] = propagate_node;
        end else begin : g_pass
          assign group_generate[level+1][i]  = group_generate[level][i];
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign low_sum     = {group_generate[4][12], propagate ^ {group_generate[4][11:0], 1'b0}};
  assign ones_below  = {ones_run[5][17:0], 1'b1};
  assign zeros_below = {zeros_run[5][17:0], 1'b1};

  logic [1:0] carry_sign;

  assign carry_sign = {low_sum[13], addend[12]};

  always_comb begin
    case (carry_sign)
      2'b10:   high_sum = high ^ ones_below;
      2'b01:   high_sum = high ^ zeros_below;
      default: high_sum = high;
    endcase
  end

  // write pipeline, clocked only while it carries a word, so blanked and
  // disabled halves cost no clock power
  logic pipe_clk;

  corr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (capture | (|stage_write) | mem_wr_en | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_data  <= '0;
      mem_wr_en   <= 1'b0;
      mem_wr_addr <= '0;
      mem_wr_data <= '0;
    end else begin
      stage_write <= {stage_write[1:0], capture};
      stage_data  <= {stage_data[1:0], dump_valid ? dump_data : 13'd0};

      mem_wr_en   <= stage_write[2] & ~stop;
      mem_wr_addr <= {bank, 7'(count - 8'd3)};
      mem_wr_data <= first ? {{19{addend[12]}}, addend} : {high_sum, low_sum[12:0]};
    end
  end

  // port A, shared with the readout in the pause windows
  logic port_clk;
  logic reading;

  corr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fetch | read_en | mem_rd_en | reading | ~rst_n),
    .test_enable (scan_mode),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_en   <= 1'b0;
      mem_rd_addr <= '0;
      reading     <= 1'b0;
    end else begin
      mem_rd_en   <= ~stop & (fetch | read_en);
      mem_rd_addr <= fetch ? {bank, word} : read_addr;
      reading     <= mem_rd_en;
    end
  end

  // read data goes straight from the macro pins into this register
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_rd_data;
    end
  end

endmodule
