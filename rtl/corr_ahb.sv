module corr_ahb
  import corr_pkg::*;
(
  input  logic        fclk,
  input  logic        f_rst_n,
  input  logic        port_rst_n,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [2:0]  HBURST,
  input  logic [3:0]  HPROT,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic        irq,
  output logic [39:0] cfg,
  output logic        cfg_send,
  input  logic        cfg_busy,
  input  logic        c_reset,
  input  logic        running,
  input  logic        delivering,
  input  logic        ev_done,
  input  logic        ev_overrun,
  input  logic        ev_bist,
  input  logic        bist_active,
  output logic        fifo_rd_en,
  input  logic [32:0] fifo_rd_data,
  input  logic        fifo_rd_empty
);

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_INT_STEPS  = 12'h004;
  localparam logic [11:0] ADDR_DELAY      = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_ID         = 12'h018;
  localparam logic [11:0] ADDR_STREAM     = 12'h020;

  localparam logic [23:0] ID_PART   = 24'h434F_52;
  localparam logic [31:0] STEPS_MIN = 32'd64;
  localparam logic [31:0] STEPS_MAX = 32'd833333;
  localparam logic [9:0]  INDEX_LAST = 10'(FRAME_WORDS - 1);

  logic [3:0]  ctrl;
  logic [19:0] int_steps;
  logic [15:0] delay;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [9:0]  index;

  logic [3:0]  ctrl_next;
  logic [19:0] int_steps_next;
  logic [15:0] delay_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [9:0]  index_next;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;

  logic        wr_ctrl;
  logic        wr_delay;
  logic        wr_irq_status;
  logic        wr_irq_enable;
  logic        steps_wait;
  logic        stream_wait;

  logic        wr_ctrl_next;
  logic        wr_delay_next;
  logic        wr_irq_status_next;
  logic        wr_irq_enable_next;
  logic        steps_wait_next;
  logic        stream_wait_next;
  logic        send_next;
  logic        ready_next;
  logic        error_next;
  logic [31:0] rdata_next;

  logic        take;
  logic        held;
  logic [11:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic [11:0] addr;
  logic        write;
  logic [2:0]  size;
  logic        ready_q;
  logic        accept;
  logic        legal;
  logic        sel_ctrl;
  logic        sel_int_steps;
  logic        sel_delay;
  logic        sel_status;
  logic        sel_irq_status;
  logic        sel_irq_enable;
  logic        sel_id;
  logic        sel_stream;
  logic        steps_ok;
  logic        stream_go;
  logic        word_header;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [7:0]  revision;

  corr_revision u_revision (
    .revision(revision)
  );

  // address phase held through the end of the fabric reset
  // frst_n is the bus reset, so the master is idle while it is low; from its rise until the synchronized reset ends,
  // an address phase is kept here and its data phase waits with HREADYOUT low, so that the transfer is carried out at
  // the first edge out of reset and never completes while the slave is in reset
  assign take = HSEL & HREADY & HTRANS[1];

  always_ff @(posedge fclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= ~f_rst_n & (take | held);
    end
  end

  // the address of the last address phase, which held qualifies
  always_ff @(posedge fclk) begin
    if (take) begin
      held_addr  <= HADDR;
      held_write <= HWRITE;
      held_size  <= HSIZE;
    end
  end

  // address phase decode
  assign accept = take | held;
  assign addr   = held ? held_addr : HADDR;
  assign write  = held ? held_write : HWRITE;
  assign size   = held ? held_size : HSIZE;

  assign sel_ctrl       = addr == ADDR_CTRL;
  assign sel_int_steps  = addr == ADDR_INT_STEPS;
  assign sel_delay      = addr == ADDR_DELAY;
  assign sel_status     = addr == ADDR_STATUS;
  assign sel_irq_status = addr == ADDR_IRQ_STATUS;
  assign sel_irq_enable = addr == ADDR_IRQ_ENABLE;
  assign sel_id         = addr == ADDR_ID;
  assign sel_stream     = addr == ADDR_STREAM;

  always_comb begin
    legal = size == 3'b010 && addr[1:0] == 2'b00;
    if (write) begin
      legal = legal & (sel_ctrl | sel_int_steps | sel_delay | sel_irq_status | sel_irq_enable);
    end else begin
      legal = legal & (sel_ctrl | sel_int_steps | sel_delay | sel_status | sel_irq_status | sel_irq_enable | sel_id | sel_stream);
    end
  end

  assign steps_ok = HWDATA >= STEPS_MIN && HWDATA <= STEPS_MAX;

  // drop events while the compute reset copy is high, because the reset
  // returns the event toggles to 0 and that can arrive here as one false event
  assign irq_set   = {ev_bist, ev_overrun, ev_done} & {3{~c_reset}};
  assign irq_clear = wr_irq_status ? HWDATA[2:0] : 3'b000;

  // register writes ending at this edge
  assign ctrl_next       = wr_ctrl ? HWDATA[3:0] : ctrl;
  assign delay_next      = wr_delay ? HWDATA[15:0] : delay;
  assign irq_enable_next = wr_irq_enable ? HWDATA[2:0] : irq_enable;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  // busy also covers a configuration write in its data phase and its send,
  // which the handshake has not seen yet
  assign status = {6'b0, index, 10'b0, bist_active, irq_status_next[1], c_reset, delivering | ~fifo_rd_empty, running,
                   cfg_busy | cfg_send | wr_ctrl | wr_delay};

  // read data
  always_comb begin
    read_value = '0;
    case (1'b1)
      sel_ctrl:       read_value = {28'b0, ctrl_next};
      sel_int_steps:  read_value = {12'b0, int_steps};
      sel_delay:      read_value = {16'b0, delay_next};
      sel_status:     read_value = status;
      sel_irq_status: read_value = {29'b0, irq_status_next};
      sel_irq_enable: read_value = {29'b0, irq_enable_next};
      sel_id:         read_value = {ID_PART, revision};
      default:        read_value = '0;
    endcase
  end

  // transfer control
  assign stream_go   = stream_wait | (accept & legal & ~write & sel_stream);
  assign word_header = fifo_rd_data[32];

  always_comb begin
    ready_next         = 1'b1;
    error_next         = 1'b0;
    rdata_next         = HRDATA;
    send_next          = wr_ctrl | wr_delay;
    int_steps_next     = int_steps;
    index_next         = index;
    fifo_rd_en         = 1'b0;
    wr_ctrl_next       = 1'b0;
    wr_delay_next      = 1'b0;
    wr_irq_status_next = 1'b0;
    wr_irq_enable_next = 1'b0;
    steps_wait_next    = 1'b0;
    stream_wait_next   = 1'b0;

    if (HRESP && !ready_q) begin
      error_next = 1'b1;
    end else if (steps_wait) begin
      if (steps_ok) begin
        int_steps_next = HWDATA[19:0];
        send_next      = 1'b1;
      end else begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end
    end else if (stream_go) begin
      if (c_reset) begin
        ready_next = 1'b0;
        error_next = 1'b1;
        rdata_next = '0;
      end else if (!fifo_rd_empty) begin
        if (word_header && index != '0) begin
          ready_next = 1'b0;
          error_next = 1'b1;
          rdata_next = '0;
          index_next = '0;
        end else if (!word_header && index == '0) begin
          ready_next = 1'b0;
          error_next = 1'b1;
          rdata_next = '0;
          fifo_rd_en = 1'b1;
        end else begin
          rdata_next = fifo_rd_data[31:0];
          fifo_rd_en = 1'b1;
          index_next = index == INDEX_LAST ? '0 : index + 10'd1;
        end
      end else if (delivering) begin
        ready_next       = 1'b0;
        stream_wait_next = 1'b1;
      end else begin
        ready_next = 1'b0;
        error_next = 1'b1;
        rdata_next = '0;
      end
    end else if (accept) begin
      if (!legal) begin
        ready_next = 1'b0;
        error_next = 1'b1;
        rdata_next = '0;
      end else if (write) begin
        wr_ctrl_next       = sel_ctrl;
        wr_delay_next      = sel_delay;
        wr_irq_status_next = sel_irq_status;
        wr_irq_enable_next = sel_irq_enable;
        steps_wait_next    = sel_int_steps;
        ready_next         = ~sel_int_steps;
      end else begin
        rdata_next = read_value;
      end
    end

    if (c_reset) begin
      index_next = '0;
    end
  end

  always_ff @(posedge fclk or negedge f_rst_n) begin
    if (!f_rst_n) begin
      ctrl          <= 4'b0110;
      int_steps     <= 20'd64;
      delay         <= '0;
      irq_status    <= '0;
      irq_enable    <= '0;
      index         <= '0;
      wr_ctrl       <= 1'b0;
      wr_delay      <= 1'b0;
      wr_irq_status <= 1'b0;
      wr_irq_enable <= 1'b0;
      steps_wait    <= 1'b0;
      stream_wait   <= 1'b0;
      cfg_send      <= 1'b0;
      ready_q       <= 1'b1;
      HRESP         <= 1'b0;
      HRDATA        <= '0;
      irq           <= 1'b0;
    end else begin
      ctrl          <= ctrl_next;
      int_steps     <= int_steps_next;
      delay         <= delay_next;
      irq_status    <= irq_status_next;
      irq_enable    <= irq_enable_next;
      index         <= index_next;
      wr_ctrl       <= wr_ctrl_next;
      wr_delay      <= wr_delay_next;
      wr_irq_status <= wr_irq_status_next;
      wr_irq_enable <= wr_irq_enable_next;
      steps_wait    <= steps_wait_next;
      stream_wait   <= stream_wait_next;
      cfg_send      <= send_next;
      ready_q       <= ready_next;
      HRESP         <= error_next;
      HRDATA        <= rdata_next;
      irq           <= |(irq_status_next & irq_enable_next);
    end
  end

  // a held transfer's data phase waits until the slave has taken it
  assign HREADYOUT = ready_q & ~held;

  assign cfg = {delay, int_steps, ctrl};

endmodule
