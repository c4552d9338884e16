module corr_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tstb_sync,
  input  logic        tstb_blank,
  input  logic [39:0] cfg,
  input  logic        cfg_valid,
  input  logic        bist_on,
  input  logic        bist_start,
  input  logic        bist_end,
  output logic        blank,
  output logic        step_load,
  output logic        cross_lsb,
  output logic        cross_usb,
  output logic        run,
  output logic        lsb_en,
  output logic        usb_en,
  output logic [15:0] delay,
  output logic        count_restart,
  output logic        count_copy,
  output logic        count_bank,
  output logic        dump_start,
  output logic        dump_active,
  output logic        dump_first,
  output logic        dump_bank,
  output logic        pause,
  output logic        abandon_check,
  output logic        frame_done,
  output logic [31:2] frame_header,
  output logic        bist_abort
);

  // phase is 0 in the cycle after a step boundary. c_rst_n lets go one edge
  // after R, so the reset value is phase(R + 1) = -15
  localparam logic [7:0] PHASE_AT_RESET = 8'd241;

  // the next step is decided here, before the feeder register loads its first sample
  localparam logic [7:0] PHASE_DECIDE = 8'd252;

  logic [7:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_AT_RESET;
    end else begin
      phase <= phase + 8'd1;
    end
  end

  logic decide;

  assign decide = phase == PHASE_DECIDE;

  // strobe port registers
  logic sync_q;
  logic sync_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q    <= 1'b0;
      sync_last <= 1'b0;
      blank     <= 1'b0;
    end else begin
      sync_q    <= tstb_sync;
      sync_last <= sync_q;
      blank     <= tstb_blank;
    end
  end

  // sync events
  // an event acts at the first boundary at least 32 edges after it, which is the
  // next decision unless it falls in the 28 cycles up to that decision
  logic sync_event;
  logic sync_late;
  logic sync_next;
  logic sync_later;

  assign sync_event = sync_q & ~sync_last;
  assign sync_late  = phase >= PHASE_DECIDE - 8'd27 && phase <= PHASE_DECIDE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_next  <= 1'b0;
      sync_later <= 1'b0;
    end else if (decide) begin
      sync_next  <= sync_later | sync_event;
      sync_later <= 1'b0;
    end else if (sync_event) begin
      sync_next  <= sync_next | ~sync_late;
      sync_later <= sync_later | sync_late;
    end
  end

  // start events
  logic       run_cfg;
  logic       run_last;
  logic       start_event;
  logic [4:0] start_age;
  logic       start_ready;

  assign run_cfg     = cfg_valid & cfg[0];
  assign start_event = (run_cfg & ~run_last) | bist_end;
  assign start_ready = start_age >= 5'd28 && !start_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last  <= 1'b0;
      start_age <= '0;
    end else begin
      run_last <= run_cfg;
      if (start_event) begin
        start_age <= 5'd1;
      end else if (start_age != '1) begin
        start_age <= start_age + 5'd1;
      end
    end
  end

  // integration state of the decided step
  // an integration stopped by a restart with run 0 leaves no frame, so the next start
  // takes its half again instead of the half of a frame that may still be in delivery
  logic        first;
  logic        bank;
  logic        restarted;
  logic        half_free;
  logic        cross_on;
  logic [19:0] steps;
  logic [19:0] int_steps;

  logic [19:0] steps_done;
  logic        last_step;
  logic        long_enough;
  logic        count_end;
  logic        sync_hit;
  logic        early_end;
  logic        restart;
  logic        frame_end;
  logic        begin_int;

  assign steps_done = steps + 20'd1;

  // the state is settled long before the next decision, so the step count is
  // compared a cycle ahead to keep the adder out of the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_step   <= 1'b0;
      long_enough <= 1'b0;
    end else begin
      last_step   <= steps_done == int_steps;
      long_enough <= |steps_done[19:6];
    end
  end

  assign count_end  = run & last_step;
  assign sync_hit   = run & sync_next & ~count_end;
  assign early_end  = sync_hit & long_enough;
  assign restart    = sync_hit & ~early_end;
  assign frame_end  = count_end | early_end;
  assign begin_int  = run_cfg & ~bist_on & (frame_end | restart | (~run & start_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      first     <= 1'b0;
      bank      <= 1'b1;
      restarted <= 1'b0;
      half_free <= 1'b0;
      steps     <= '0;
      int_steps <= '0;
      lsb_en    <= 1'b0;
      usb_en    <= 1'b0;
      cross_on  <= 1'b0;
      delay     <= '0;
    end else if (bist_on) begin
      run <= 1'b0;
    end else if (decide) begin
      if (begin_int) begin
        run       <= 1'b1;
        first     <= 1'b1;
        steps     <= '0;
        restarted <= restart;
        lsb_en    <= cfg[1];
        usb_en    <= cfg[2];
        cross_on  <= cfg[3];
        int_steps <= cfg[23:4];
        delay     <= cfg[39:24];
        half_free <= 1'b0;
        if (!restart && !half_free) begin
          bank <= ~bank;
        end
      end else if (frame_end | restart) begin
        run       <= 1'b0;
        half_free <= restart;
      end else if (run) begin
        first <= 1'b0;
        steps <= steps_done;
      end
    end
  end

  // cross enable travels with the broadcast sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_lsb <= 1'b0;
      cross_usb <= 1'b0;
    end else begin
      cross_lsb <= run & lsb_en & cross_on;
      cross_usb <= run & usb_en & cross_on;
    end
  end

  // dumped step, latched with its step_load
  logic        dump_last;
  logic [19:0] dump_steps;
  logic        dump_restarted;
  logic        dump_sync_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_load      <= 1'b0;
      dump_active    <= 1'b0;
      dump_first     <= 1'b0;
      dump_bank      <= 1'b0;
      dump_last      <= 1'b0;
      dump_steps     <= '0;
      dump_restarted <= 1'b0;
      dump_sync_end  <= 1'b0;
    end else begin
      step_load <= decide;
      if (bist_on) begin
        dump_active <= 1'b0;
      end else if (decide) begin
        dump_active    <= run;
        dump_first     <= first;
        dump_bank      <= bank;
        dump_last      <= frame_end;
        dump_steps     <= steps_done;
        dump_restarted <= restarted;
        dump_sync_end  <= early_end;
      end else if (phase == 8'd131) begin
        dump_active <= 1'b0;
      end
    end
  end

  // windows and strobes
  // the engines read port A in phases 1 to 128 and write port B in 4 to 131,
  // and a readout request issued in 127 to 253 reaches port A two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_restart <= 1'b0;
      count_copy    <= 1'b0;
      count_bank    <= 1'b0;
      dump_start    <= 1'b0;
      pause         <= 1'b0;
      abandon_check <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      count_restart <= step_load & run & first;
      count_copy    <= step_load & dump_active & dump_last;
      count_bank    <= dump_bank;
      dump_start    <= phase == 8'd255 && dump_active && !bist_on;
      pause         <= phase >= 8'd126 && phase <= 8'd252;
      abandon_check <= phase == 8'd2 && dump_active && dump_first;
      frame_done    <= phase == 8'd131 && dump_active && dump_last && !bist_on;
    end
  end

  // sequence number
  logic [7:0] seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (frame_done) begin
      seq <= seq + 8'd1;
    end
  end

  assign frame_header = {seq, dump_steps, dump_restarted, dump_sync_end};
  assign bist_abort   = bist_start & (run | dump_active);

endmodule
