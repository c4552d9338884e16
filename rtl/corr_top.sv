module corr_top (
  input  logic        cclk,
  input  logic        crst_n,
  input  logic [1:0]  smp_lsb_x,
  input  logic [1:0]  smp_lsb_y,
  input  logic [1:0]  smp_usb_x,
  input  logic [1:0]  smp_usb_y,
  input  logic        tstb_sync,
  input  logic        tstb_blank,
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [2:0]  HBURST,
  input  logic [3:0]  HPROT,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic        irq,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_a_dout,
  output logic [31:0] bist_b_dout,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic c_rst_n;
  logic f_rst_n;
  logic c_alive_f;
  logic f_alive_c;
  logic c_reset_f;
  logic f_reset_c;

  corr_rst_sync u_crst_sync (
    .clk       (cclk),
    .arst_n    (crst_n),
    .scan_mode (scan_mode),
    .rst_n     (c_rst_n)
  );

  corr_rst_sync u_frst_sync (
    .clk       (fclk),
    .arst_n    (frst_n),
    .scan_mode (scan_mode),
    .rst_n     (f_rst_n)
  );

  corr_sync #(.STAGES(2)) u_c_reset_sync (
    .clk   (fclk),
    .rst_n (f_rst_n),
    .d     (c_rst_n),
    .q     (c_alive_f)
  );

  corr_sync #(.STAGES(2)) u_f_reset_sync (
    .clk   (cclk),
    .rst_n (c_rst_n),
    .d     (f_rst_n),
    .q     (f_alive_c)
  );

  assign c_reset_f = ~c_alive_f;
  assign f_reset_c = ~f_alive_c;

  // tile reset stage, one register for each tile so that each stands beside its
  // tile; keep on the procedure, not the variable, so that synthesis does not
  // merge the copies
  logic [5:0] tile_out_of_reset;
  logic [5:0] tile_rst_n;

  for (genvar t = 0; t < 6; t++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge cclk or negedge c_rst_n) begin
      if (!c_rst_n) begin
        tile_out_of_reset[t] <= 1'b0;
      end else begin
        tile_out_of_reset[t] <= 1'b1;
      end
    end
  end

  assign tile_rst_n = tile_out_of_reset | {6{scan_mode}};

  // configuration
  logic [39:0] cfg_f;
  logic        cfg_send;
  logic        cfg_busy;
  logic [39:0] cfg_c;
  logic        cfg_valid_c;
  logic        cfg_update_c;

  corr_cfg_xfer u_cfg_xfer (
    .fclk         (fclk),
    .f_rst_n      (f_rst_n),
    .cfg_f        (cfg_f),
    .send         (cfg_send),
    .c_reset_f    (c_reset_f),
    .busy         (cfg_busy),
    .cclk         (cclk),
    .c_rst_n      (c_rst_n),
    .f_reset_c    (f_reset_c),
    .cfg_c        (cfg_c),
    .cfg_valid_c  (cfg_valid_c),
    .cfg_update_c (cfg_update_c)
  );

  // BIST port
  logic            bist_on;
  logic            bist_start;
  logic            bist_end;
  logic            stop;
  logic            mem_bist_en;
  logic            mem_a_men;
  logic            mem_a_wen;
  logic            mem_a_ren;
  logic [7:0]      mem_a_addr;
  logic            mem_b_men;
  logic            mem_b_wen;
  logic            mem_b_ren;
  logic [7:0]      mem_b_addr;
  logic [31:0]     mem_din;
  logic [31:0]     mem_bm;
  logic [5:0][31:0] mem_a_dout;
  logic [5:0][31:0] bist_a_pins;
  logic [5:0][31:0] bist_b_pins;
  logic [5:0]       bist_pick;
  logic [31:0]      bist_a_rows;
  logic [31:0]      bist_b_rows;

  corr_bist u_bist (
    .clk         (cclk),
    .rst_n       (c_rst_n),
    .scan_mode   (scan_mode),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_a_dout (bist_a_dout),
    .bist_b_dout (bist_b_dout),
    .mem_bist_en (mem_bist_en),
    .mem_a_men   (mem_a_men),
    .mem_a_wen   (mem_a_wen),
    .mem_a_ren   (mem_a_ren),
    .mem_a_addr  (mem_a_addr),
    .mem_b_men   (mem_b_men),
    .mem_b_wen   (mem_b_wen),
    .mem_b_ren   (mem_b_ren),
    .mem_b_addr  (mem_b_addr),
    .mem_din     (mem_din),
    .mem_bm      (mem_bm),
    .mem_pick    (bist_pick),
    .mem_a_dout  (bist_a_rows),
    .mem_b_dout  (bist_b_rows),
    .bist_on     (bist_on),
    .bist_start  (bist_start),
    .bist_end    (bist_end),
    .stop        (stop)
  );

  // integration timer
  logic        blank;
  logic        step_load;
  logic        cross_lsb;
  logic        cross_usb;
  logic        run;
  logic        lsb_en;
  logic        usb_en;
  logic [15:0] delay;
  logic        count_restart;
  logic        count_copy;
  logic        count_bank;
  logic        dump_start;
  logic        dump_active;
  logic        dump_first;
  logic        dump_bank;
  logic        pause;
  logic        abandon_check;
  logic        frame_done;
  logic [31:2] frame_header;
  logic        bist_abort;

  corr_timer u_timer (
    .clk           (cclk),
    .rst_n         (c_rst_n),
    .tstb_sync     (tstb_sync),
    .tstb_blank    (tstb_blank),
    .cfg           (cfg_c),
    .cfg_valid     (cfg_valid_c),
    .bist_on       (bist_on),
    .bist_start    (bist_start),
    .bist_end      (bist_end),
    .blank         (blank),
    .step_load     (step_load),
    .cross_lsb     (cross_lsb),
    .cross_usb     (cross_usb),
    .run           (run),
    .lsb_en        (lsb_en),
    .usb_en        (usb_en),
    .delay         (delay),
    .count_restart (count_restart),
    .count_copy    (count_copy),
    .count_bank    (count_bank),
    .dump_start    (dump_start),
    .dump_active   (dump_active),
    .dump_first    (dump_first),
    .dump_bank     (dump_bank),
    .pause         (pause),
    .abandon_check (abandon_check),
    .frame_done    (frame_done),
    .frame_header  (frame_header),
    .bist_abort    (bist_abort)
  );

  // feeders
  logic [1:0]  lsb_x;
  logic [1:0]  lsb_y;
  logic        lsb_valid;
  logic [1:0]  usb_x;
  logic [1:0]  usb_y;
  logic        usb_valid;
  logic        read_count_bank;
  logic [2:0]  read_count_sel;
  logic [27:0] count_lsb;
  logic [27:0] count_usb;

  corr_feeder u_feeder_lsb (
    .clk           (cclk),
    .rst_n         (c_rst_n),
    .scan_mode     (scan_mode),
    .smp_x         (smp_lsb_x),
    .smp_y         (smp_lsb_y),
    .blank         (blank),
    .run           (run),
    .enable        (lsb_en),
    .delay_x       (delay[3:0]),
    .delay_y       (delay[7:4]),
    .count_restart (count_restart),
    .count_copy    (count_copy),
    .count_bank    (count_bank),
    .read_bank     (read_count_bank),
    .read_sel      (read_count_sel),
    .out_x         (lsb_x),
    .out_y         (lsb_y),
    .out_valid     (lsb_valid),
    .count_word    (count_lsb)
  );

  corr_feeder u_feeder_usb (
    .clk           (cclk),
    .rst_n         (c_rst_n),
    .scan_mode     (scan_mode),
    .smp_x         (smp_usb_x),
    .smp_y         (smp_usb_y),
    .blank         (blank),
    .run           (run),
    .enable        (usb_en),
    .delay_x       (delay[11:8]),
    .delay_y       (delay[15:12]),
    .count_restart (count_restart),
    .count_copy    (count_copy),
    .count_bank    (count_bank),
    .read_bank     (read_count_bank),
    .read_sel      (read_count_sel),
    .out_x         (usb_x),
    .out_y         (usb_y),
    .out_valid     (usb_valid),
    .count_word    (count_usb)
  );

  // tiles
  logic [5:0][12:0] dump_data;
  logic [5:0]       dump_valid;
  logic [5:0][1:0]  line_x;
  logic [5:0][1:0]  line_y;
  logic [5:0]       line_valid;
  logic [5:0][3:0]  chain;

  corr_tile u_tile_lsb0 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[0]),
    .step_load     (step_load),
    .cross_en      (cross_lsb),
    .bc_x          (lsb_x),
    .bc_y          (lsb_y),
    .bc_valid      (lsb_valid),
    .dly_in_x      (lsb_x),
    .dly_in_y      (lsb_y),
    .dly_in_valid  (lsb_valid),
    .dly_out_x     (line_x[0]),
    .dly_out_y     (line_y[0]),
    .dly_out_valid (line_valid[0]),
    .dump_data     (dump_data[0]),
    .dump_valid    (dump_valid[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (chain[0])
  );

  corr_tile u_tile_lsb1 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[1]),
    .step_load     (step_load),
    .cross_en      (cross_lsb),
    .bc_x          (lsb_x),
    .bc_y          (lsb_y),
    .bc_valid      (lsb_valid),
    .dly_in_x      (line_x[0]),
    .dly_in_y      (line_y[0]),
    .dly_in_valid  (line_valid[0]),
    .dly_out_x     (line_x[1]),
    .dly_out_y     (line_y[1]),
    .dly_out_valid (line_valid[1]),
    .dump_data     (dump_data[1]),
    .dump_valid    (dump_valid[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[0]),
    .scan_out      (chain[1])
  );

  corr_tile u_tile_lsb2 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[2]),
    .step_load     (step_load),
    .cross_en      (cross_lsb),
    .bc_x          (lsb_x),
    .bc_y          (lsb_y),
    .bc_valid      (lsb_valid),
    .dly_in_x      (line_x[1]),
    .dly_in_y      (line_y[1]),
    .dly_in_valid  (line_valid[1]),
    .dly_out_x     (line_x[2]),
    .dly_out_y     (line_y[2]),
    .dly_out_valid (line_valid[2]),
    .dump_data     (dump_data[2]),
    .dump_valid    (dump_valid[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[1]),
    .scan_out      (chain[2])
  );

  corr_tile u_tile_usb0 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[3]),
    .step_load     (step_load),
    .cross_en      (cross_usb),
    .bc_x          (usb_x),
    .bc_y          (usb_y),
    .bc_valid      (usb_valid),
    .dly_in_x      (usb_x),
    .dly_in_y      (usb_y),
    .dly_in_valid  (usb_valid),
    .dly_out_x     (line_x[3]),
    .dly_out_y     (line_y[3]),
    .dly_out_valid (line_valid[3]),
    .dump_data     (dump_data[3]),
    .dump_valid    (dump_valid[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (chain[3])
  );

  corr_tile u_tile_usb1 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[4]),
    .step_load     (step_load),
    .cross_en      (cross_usb),
    .bc_x          (usb_x),
    .bc_y          (usb_y),
    .bc_valid      (usb_valid),
    .dly_in_x      (line_x[3]),
    .dly_in_y      (line_y[3]),
    .dly_in_valid  (line_valid[3]),
    .dly_out_x     (line_x[4]),
    .dly_out_y     (line_y[4]),
    .dly_out_valid (line_valid[4]),
    .dump_data     (dump_data[4]),
    .dump_valid    (dump_valid[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[3]),
    .scan_out      (chain[4])
  );

  corr_tile u_tile_usb2 (
    .clk           (cclk),
    .rst_n         (tile_rst_n[5]),
    .step_load     (step_load),
    .cross_en      (cross_usb),
    .bc_x          (usb_x),
    .bc_y          (usb_y),
    .bc_valid      (usb_valid),
    .dly_in_x      (line_x[4]),
    .dly_in_y      (line_y[4]),
    .dly_in_valid  (line_valid[4]),
    .dly_out_x     (line_x[5]),
    .dly_out_y     (line_y[5]),
    .dly_out_valid (line_valid[5]),
    .dump_data     (dump_data[5]),
    .dump_valid    (dump_valid[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (chain[4]),
    .scan_out      (chain[5])
  );

  // the top's own chains are stitched when scan is inserted
  assign scan_out = {2'b00, chain[5], chain[2]};

  // engines and SRAMs in frame order
  logic [5:0]       read_en;
  logic [7:0]       read_addr;
  logic [5:0][31:0] read_data;
  logic [5:0]       read_pick;
  logic [5:0]       read_lane_pick;
  logic [5:0]       bist_lane_pick;
  logic [31:0]      read_word;

  for (genvar t = 0; t < 6; t++) begin : g_lane
    logic        rd_en;
    logic [7:0]  rd_addr;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic [31:0] wr_data;

    corr_engine u_engine (
      .clk         (cclk),
      .rst_n       (c_rst_n),
      .scan_mode   (scan_mode),
      .dump_data   (dump_data[t]),
      .dump_valid  (dump_valid[t]),
      .dump_start  (dump_start),
      .dump_active (dump_active),
      .dump_first  (dump_first),
      .dump_bank   (dump_bank),
      .stop        (stop),
      .read_en     (read_en[t]),
      .read_addr   (read_addr),
      .read_data   (read_data[t]),
      .mem_rd_en   (rd_en),
      .mem_rd_addr (rd_addr),
      .mem_rd_data (mem_a_dout[t]),
      .mem_wr_en   (wr_en),
      .mem_wr_addr (wr_addr),
      .mem_wr_data (wr_data)
    );

    corr_sram u_sram (
      .clk         (cclk),
      .rst_n       (c_rst_n),
      .scan_mode   (scan_mode),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (mem_a_dout[t]),
      .wr_en       (wr_en),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .bist_en     (mem_bist_en),
      .bist_a_men  (mem_a_men),
      .bist_a_wen  (mem_a_wen),
      .bist_a_ren  (mem_a_ren),
      .bist_a_addr (mem_a_addr),
      .bist_b_men  (mem_b_men),
      .bist_b_wen  (mem_b_wen),
      .bist_b_ren  (mem_b_ren),
      .bist_b_addr (mem_b_addr),
      .bist_din    (mem_din),
      .bist_bm     (mem_bm),
      .bist_pick_in (bist_pick[t]),
      .bist_a_data (bist_a_pins[t]),
      .bist_b_data (bist_b_pins[t]),
      .bist_pick   (bist_lane_pick[t])
    );

    // the readout's pick leaves a cycle early and is registered again beside
    // the lane, so that the trip west has a cycle of its own
    always_ff @(posedge cclk or negedge c_rst_n) begin
      if (!c_rst_n) begin
        read_lane_pick[t] <= 1'b0;
      end else begin
        read_lane_pick[t] <= read_pick[t];
      end
    end
  end

  // read data chains
  // each row passes the data of its picked lane from west to east, so that one bus a row, and not one a lane, runs
  // along the strips and across the sram rows to the east end
  logic [5:0][31:0] read_chain;
  logic [5:0][31:0] bist_a_chain;
  logic [5:0][31:0] bist_b_chain;

  for (genvar t = 0; t < 6; t++) begin : g_chain
    if (t % 3 == 0) begin : g_row_start
      assign read_chain[t]   = read_lane_pick[t] ? read_data[t] : '0;
      assign bist_a_chain[t] = bist_lane_pick[t] ? bist_a_pins[t] : '0;
      assign bist_b_chain[t] = bist_lane_pick[t] ? bist_b_pins[t] : '0;
    end else begin : g_row_next
      assign read_chain[t]   = read_lane_pick[t] ? read_data[t] : read_chain[t-1];
      assign bist_a_chain[t] = bist_lane_pick[t] ? bist_a_pins[t] : bist_a_chain[t-1];
      assign bist_b_chain[t] = bist_lane_pick[t] ? bist_b_pins[t] : bist_b_chain[t-1];
    end
  end

  assign read_word   = read_chain[2] | read_chain[5];
  assign bist_a_rows = bist_a_chain[2] | bist_a_chain[5];
  assign bist_b_rows = bist_b_chain[2] | bist_b_chain[5];

  // readout and FIFO
  logic        fifo_wr_en;
  logic [32:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic [4:0]  fifo_wr_space;
  logic        fifo_rd_en;
  logic [32:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic        delivering;
  logic        ev_done;
  logic        ev_overrun;
  logic        ev_bist;

  corr_readout u_readout (
    .clk           (cclk),
    .rst_n         (c_rst_n),
    .f_reset       (f_reset_c),
    .pause         (pause),
    .abandon_check (abandon_check),
    .dump_bank     (dump_bank),
    .frame_done    (frame_done),
    .frame_header  (frame_header),
    .bist_start    (bist_start),
    .bist_abort    (bist_abort),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_pick     (read_pick),
    .read_data     (read_word),
    .count_bank    (read_count_bank),
    .count_sel     (read_count_sel),
    .count_lsb     (count_lsb),
    .count_usb     (count_usb),
    .wr_space      (fifo_wr_space),
    .wr_en         (fifo_wr_en),
    .wr_data       (fifo_wr_data),
    .delivering    (delivering),
    .ev_done       (ev_done),
    .ev_overrun    (ev_overrun),
    .ev_bist       (ev_bist)
  );

  corr_fifo #(.DEPTH(16), .WIDTH(33)) u_fifo (
    .wclk      (cclk),
    .wrst_n    (c_rst_n),
    .wclr      (f_reset_c),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_full   (fifo_wr_full),
    .wr_space  (fifo_wr_space),
    .rclk      (fclk),
    .rrst_n    (f_rst_n),
    .rclr      (c_reset_f),
    .rd_en     (fifo_rd_en),
    .rd_data   (fifo_rd_data),
    .rd_empty  (fifo_rd_empty),
    .scan_mode (scan_mode)
  );

  // status and events to the fabric
  logic running_f;
  logic delivering_f;
  logic ev_done_f;
  logic ev_overrun_f;
  logic ev_bist_f;

  corr_sync #(.STAGES(2)) u_running_sync (
    .clk   (fclk),
    .rst_n (f_rst_n),
    .d     (run),
    .q     (running_f)
  );

  // delivering rises after two stages, before the done event that leaves the readout with it,
  // and falls five cycles later than it would, after the last word has passed the FIFO's four
  // pointer stages and its output register, with a cycle to spare
  logic       delivering_sync;
  logic [4:0] delivering_tail;

  corr_sync #(.STAGES(2)) u_delivering_sync (
    .clk   (fclk),
    .rst_n (f_rst_n),
    .d     (delivering),
    .q     (delivering_sync)
  );

  always_ff @(posedge fclk or negedge f_rst_n) begin
    if (!f_rst_n) begin
      delivering_tail <= '0;
    end else begin
      delivering_tail <= {delivering_tail[3:0], delivering_sync};
    end
  end

  assign delivering_f = delivering_sync | (|delivering_tail);

  corr_event_sync u_done_sync (
    .src_clk   (cclk),
    .src_rst_n (c_rst_n),
    .src_pulse (ev_done),
    .dst_clk   (fclk),
    .dst_rst_n (f_rst_n),
    .dst_pulse (ev_done_f)
  );

  corr_event_sync u_overrun_sync (
    .src_clk   (cclk),
    .src_rst_n (c_rst_n),
    .src_pulse (ev_overrun),
    .dst_clk   (fclk),
    .dst_rst_n (f_rst_n),
    .dst_pulse (ev_overrun_f)
  );

  // macros held by the BIST port, as the fabric sees it
  logic bist_active_f;

  corr_sync #(.STAGES(2)) u_bist_active_sync (
    .clk   (fclk),
    .rst_n (f_rst_n),
    .d     (mem_bist_en),
    .q     (bist_active_f)
  );

  corr_event_sync u_bist_sync (
    .src_clk   (cclk),
    .src_rst_n (c_rst_n),
    .src_pulse (ev_bist),
    .dst_clk   (fclk),
    .dst_rst_n (f_rst_n),
    .dst_pulse (ev_bist_f)
  );

  // AHB-Lite slave
  // the slave's held address phase is cleared by frst_n itself, and scan mode holds it out of reset
  logic f_port_rst_n;

  assign f_port_rst_n = frst_n | scan_mode;

  corr_ahb u_ahb (
    .fclk          (fclk),
    .f_rst_n       (f_rst_n),
    .port_rst_n    (f_port_rst_n),
    .HSEL          (HSEL),
    .HADDR         (HADDR),
    .HTRANS        (HTRANS),
    .HWRITE        (HWRITE),
    .HSIZE         (HSIZE),
    .HBURST        (HBURST),
    .HPROT         (HPROT),
    .HWDATA        (HWDATA),
    .HREADY        (HREADY),
    .HRDATA        (HRDATA),
    .HREADYOUT     (HREADYOUT),
    .HRESP         (HRESP),
    .irq           (irq),
    .cfg           (cfg_f),
    .cfg_send      (cfg_send),
    .cfg_busy      (cfg_busy),
    .c_reset       (c_reset_f),
    .running       (running_f),
    .delivering    (delivering_f),
    .ev_done       (ev_done_f),
    .ev_overrun    (ev_overrun_f),
    .ev_bist       (ev_bist_f),
    .bist_active   (bist_active_f),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_empty (fifo_rd_empty)
  );

endmodule
