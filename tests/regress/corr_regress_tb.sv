`timescale 1ns/1ps

module corr_regress_tb;

  localparam int FRAME_WORDS = 785;
  localparam int STREAMS = 4;
  localparam int STEP_CYCLES = 256;
  localparam int FIRST_STEP_EDGE = 16;
  localparam int FAIL_LIMIT = 20;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_INT_STEPS = 12'h004;
  localparam bit [11:0] ADDR_DELAY = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] ADDR_STREAM = 12'h020;

  localparam bit [31:0] CTRL_RESET = 32'h0000_0006;
  localparam bit [31:0] INT_STEPS_RESET = 32'h0000_0040;
  localparam bit [31:0] DELAY_RESET = 32'h0000_0000;

  // done_stream
  localparam int FRAMES = 4;
  localparam int FRAME_STEPS = 64;
  localparam int GAPS [FRAMES] = '{0, 0, 1, 3};
  localparam int DELIVERY_END_FCLK = 8;
  localparam int STREAM_WAIT_BOUND = 56;
  localparam int TRANSFER_WAIT_LIMIT = 200;
  localparam int HEADER_RETRIES = 100;

  // xfer_reset
  localparam int LAST_OFFSET = 44;
  localparam int XFER_BOUND = 40;
  localparam int RESET_LOW_FCLK = 9;
  localparam int SETTLE_CCLK = 100;

  // cfg_busy is judged from the first fclk edge out of reset plus the bound, with three fclk
  // edges for the acknowledge to cross back, since the interface gives no figure for that leg
  localparam int ACK_RETURN_FCLK = 3;

  typedef struct {
    bit        valid;
    bit [11:0] addr;
    bit        write;
    bit [31:0] wdata;
    int        waits;
    realtime   address_time;
  } phase_t;

  // design ports
  logic        cclk = 1'b0;
  logic        fclk = 1'b0;
  logic        crst_n = 1'b0;
  logic        frst_n = 1'b0;
  logic [1:0]  samples [STREAMS];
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
    .HPROT       (4'd0),
    .HWDATA      (HWDATA),
    .HREADY      (HREADY),
    .HRDATA      (HRDATA),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .irq         (irq),
    .bist_en     (1'b0),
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

  int monitor_failures;

  corr_tb_ahb_monitor u_monitor (
    .fclk      (fclk),
    .frst_n    (frst_n),
    .HSEL      (HSEL),
    .HTRANS    (HTRANS),
    .HREADY    (HREADY),
    .HREADYOUT (HREADYOUT),
    .HRESP     (HRESP),
    .irq       (irq),
    .failures  (monitor_failures)
  );

  real       period_ns = 7.5;
  string     test_name;
  int        failures = 0;
  phase_t    data_phase;
  bit        write_data_due = 1'b0;
  realtime   edge_time = 0.0;
  int        cclk_rises = 0;
  realtime   cclk_rise_time = 0.0;

  // port samples by cclk edge, index 0 at edge R
  bit [31:0] generator [STREAMS];
  bit [7:0]  presented [$];

  task automatic verdict();
    int total;

    total = failures + monitor_failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", total, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (failures + monitor_failures >= FAIL_LIMIT) begin
      $display("stopping after %0d failures", failures + monitor_failures);
      verdict();
    end
  endtask

  function automatic bit [31:0] xorshift(input bit [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic real cclk_phase(input realtime moment);
    real offset;

    offset = moment - period_ns / 2.0;
    return offset - period_ns * $floor(offset / period_ns);
  endfunction

  // samples
  always @(negedge cclk) begin
    for (int s = 0; s < STREAMS; s++) begin
      generator[s] = xorshift(generator[s]);
      samples[s] = generator[s][1:0];
    end
  end

  always @(posedge cclk) begin
    cclk_rises++;
    cclk_rise_time = $realtime;
    if (!crst_n)
      presented.delete();
    else
      presented.push_back({samples[3], samples[2], samples[1], samples[0]});
  end

  // bus master
  // One call is one fclk cycle. An address phase is presented only for an edge that will take it, and the
  // bus goes idle 1 ns after that edge, so nothing is taken twice while the caller pauses.
  task automatic bus_step(input bit request, input bit [11:0] addr, input bit write, input bit [31:0] wdata,
                          output bit taken, output phase_t finished, output bit error, output bit [31:0] rdata);
    @(negedge fclk);
    if (write_data_due) begin
      HWDATA = data_phase.wdata;
      write_data_due = 1'b0;
    end

    finished = '{default: 0};
    error = HRESP;
    rdata = HRDATA;
    if (!frst_n) begin
      data_phase.valid = 1'b0;
    end else if (data_phase.valid) begin
      if (HREADYOUT) begin
        finished = data_phase;
        data_phase.valid = 1'b0;
      end else begin
        data_phase.waits++;
      end
    end

    taken = request && HREADYOUT && frst_n;
    HSEL = taken;
    HTRANS = taken ? 2'b10 : 2'b00;
    HADDR = addr;
    HWRITE = write;

    @(posedge fclk);
    edge_time = $realtime;
    if (taken) begin
      data_phase = '{valid: 1'b1, addr: addr, write: write, wdata: wdata, waits: 0, address_time: edge_time};
      write_data_due = write;
    end
    #1.0;
    HSEL = 1'b0;
    HTRANS = 2'b00;
  endtask

  // a transfer completing under another one: only pipelined IRQ_STATUS and STATUS reads end up here
  task automatic background(input phase_t finished, input bit error, input bit [31:0] rdata);
    if (!finished.valid)
      return;
    if (error)
      fail($sformatf("ERROR on a pipelined %s to %03x", finished.write ? "write" : "read", finished.addr));
    else if (!finished.write && finished.addr == ADDR_IRQ_STATUS && rdata[1])
      fail($sformatf("IRQ_STATUS %08x shows overrun", rdata));
  endtask

  task automatic idle(input int cycles);
    bit taken;
    bit error;
    bit [31:0] rdata;
    phase_t finished;

    repeat (cycles) begin
      bus_step(1'b0, 12'd0, 1'b0, 32'd0, taken, finished, error, rdata);
      background(finished, error, rdata);
    end
  endtask

  task automatic transfer(input bit [11:0] addr, input bit write, input bit [31:0] wdata,
                          output bit error, output bit [31:0] rdata, output int waits, output realtime address_time);
    bit taken;
    bit step_error;
    bit [31:0] step_data;
    phase_t finished;
    int cycles;

    taken = 1'b0;
    cycles = 0;
    while (!taken) begin
      bus_step(1'b1, addr, write, wdata, taken, finished, step_error, step_data);
      background(finished, step_error, step_data);
      if (++cycles > TRANSFER_WAIT_LIMIT) begin
        fail($sformatf("address phase to %03x not taken in %0d fclk cycles", addr, cycles));
        verdict();
      end
    end
    address_time = edge_time;

    cycles = 0;
    do begin
      bus_step(1'b0, 12'd0, 1'b0, 32'd0, taken, finished, step_error, step_data);
      if (++cycles > TRANSFER_WAIT_LIMIT) begin
        fail($sformatf("%s of %03x still waiting after %0d fclk cycles", write ? "write" : "read", addr, cycles));
        verdict();
      end
    end while (!finished.valid);
    error = step_error;
    rdata = step_data;
    waits = finished.waits;
  endtask

  task automatic write_register(input bit [11:0] addr, input bit [31:0] value);
    bit error;
    bit [31:0] rdata;
    int waits;
    realtime moment;

    transfer(addr, 1'b1, value, error, rdata, waits, moment);
    if (error)
      fail($sformatf("write of %08x to %03x got ERROR", value, addr));
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] value);
    bit error;
    int waits;
    realtime moment;

    transfer(addr, 1'b0, 32'd0, error, value, waits, moment);
    if (error)
      fail($sformatf("read of %03x got ERROR", addr));
  endtask

  task automatic check_register(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] value;

    read_register(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, value, expected));
  endtask

  // resets
  task automatic release_both();
    crst_n = 1'b0;
    frst_n = 1'b0;
    repeat (10) @(posedge fclk);
    @(negedge cclk);
    crst_n = 1'b1;
    @(negedge fclk);
    frst_n = 1'b1;
    repeat (3) @(posedge fclk);
    #1.0;
  endtask

  task automatic pulse_compute_reset(input string what);
    bit [31:0] status;
    int polls;

    @(negedge cclk);
    crst_n = 1'b0;
    repeat (10) @(posedge fclk);
    @(negedge cclk);
    crst_n = 1'b1;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("%s: STATUS %08x, compute side not settled after a compute reset", what, status));
        return;
      end
    end while (status[3] || status[0]);
  endtask

  // frame model
  function automatic int sample_value(input bit [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic bit [1:0] used_code(input int stream, input int accumulate_edge);
    bit [7:0] packed_samples;

    packed_samples = presented[accumulate_edge - 3];
    return packed_samples[2 * stream +: 2];
  endfunction

  function automatic bit levels_match(input int step, input bit [31:0] words [FRAME_WORDS]);
    int counts [STREAMS][4];
    int first;

    first = FIRST_STEP_EDGE + STEP_CYCLES * step;
    if (first - 3 < 0 || first + STEP_CYCLES * FRAME_STEPS > presented.size())
      return 1'b0;
    foreach (counts[s, l])
      counts[s][l] = 0;
    for (int a = first; a < first + STEP_CYCLES * FRAME_STEPS; a++)
      for (int s = 0; s < STREAMS; s++)
        counts[s][used_code(s, a)]++;
    for (int s = 0; s < STREAMS; s++)
      for (int l = 0; l < 4; l++)
        if (words[769 + 4 * s + l] != 32'(counts[s][l]))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void expected_frame(input int step, input bit first_integration,
                                         output bit [31:0] words [FRAME_WORDS]);
    int first;
    int last;
    int x;
    int y;
    int xx;
    int yy;
    int counts [STREAMS][4];

    first = FIRST_STEP_EDGE + STEP_CYCLES * step;
    last = first + STEP_CYCLES * FRAME_STEPS - 1;
    words = '{default: 0};

    // lag sums of both sidebands, cross halves stay 0
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 96; k++) begin
        xx = 0;
        yy = 0;
        for (int a = first; a <= last; a++) begin
          if (first_integration && a - k < first)
            continue;
          x = sample_value(used_code(2 * band, a));
          y = sample_value(used_code(2 * band + 1, a));
          xx += x * sample_value(used_code(2 * band, a - k));
          yy += y * sample_value(used_code(2 * band + 1, a - k));
        end
        words[1 + 128 * (3 * band + k / 32) + k % 32] = 32'(xx);
        words[1 + 128 * (3 * band + k / 32) + 32 + k % 32] = 32'(yy);
      end

    foreach (counts[s, l])
      counts[s][l] = 0;
    for (int a = first; a <= last; a++)
      for (int s = 0; s < STREAMS; s++)
        counts[s][used_code(s, a)]++;
    for (int s = 0; s < STREAMS; s++)
      for (int l = 0; l < 4; l++)
        words[769 + 4 * s + l] = 32'(counts[s][l]);
  endfunction

  // done_stream
  task automatic poll_done(input int frame);
    bit taken;
    bit error;
    bit [31:0] rdata;
    phase_t finished;
    int cycles;

    cycles = 0;
    forever begin
      bus_step(1'b1, ADDR_IRQ_STATUS, 1'b0, 32'd0, taken, finished, error, rdata);
      if (finished.valid) begin
        background(finished, error, rdata);
        if (!error && rdata[0])
          return;
      end
      if (++cycles > 3 * FRAME_STEPS * STEP_CYCLES * period_ns / 20.0) begin
        fail($sformatf("frame %0d: no done in IRQ_STATUS after %0d fclk cycles", frame, cycles));
        verdict();
      end
    end
  endtask

  task automatic read_frame(input int frame, input int gap, output bit [31:0] words [FRAME_WORDS]);
    bit error;
    bit [31:0] rdata;
    bit [31:0] status;
    int waits;
    int tries;
    int header_waits;
    int max_waits;
    realtime moment;
    realtime first_moment;

    idle(gap);

    tries = 0;
    do begin
      transfer(ADDR_STREAM, 1'b0, 32'd0, error, rdata, waits, moment);
      if (tries == 0) begin
        first_moment = moment;
        header_waits = waits;
      end
      if (error) begin
        if (tries == 0)
          fail($sformatf("frame %0d: STREAM read after done got ERROR after %0d wait states (gap %0d, address phase at %0.3f ns, %0.3f ns after a cclk edge)",
                         frame, waits, gap, moment, cclk_phase(moment)));
        idle(4);
      end
      if (++tries > HEADER_RETRIES) begin
        fail($sformatf("frame %0d: no header in %0d STREAM reads", frame, tries));
        verdict();
      end
    end while (error);
    words[0] = rdata;
    if (!irq)
      fail($sformatf("frame %0d: irq low while done is set and enabled", frame));
    $display("frame %0d: gap %0d, first STREAM address phase at %0.3f ns (%0.3f ns after a cclk edge), %0d wait states, %0d reads to the header",
             frame, gap, first_moment, cclk_phase(first_moment), header_waits, tries);

    max_waits = header_waits;
    for (int index = 1; index < FRAME_WORDS; index++) begin
      transfer(ADDR_STREAM, 1'b0, 32'd0, error, rdata, waits, moment);
      if (error) begin
        fail($sformatf("frame %0d: STREAM read of word %0d got ERROR after %0d wait states", frame, index, waits));
        index--;
        idle(4);
        continue;
      end
      if (waits > max_waits)
        max_waits = waits;
      words[index] = rdata;
    end
    if (max_waits > STREAM_WAIT_BOUND)
      fail($sformatf("frame %0d: a STREAM read waited %0d fclk cycles, more than %0d", frame, max_waits, STREAM_WAIT_BOUND));
    $display("frame %0d: %0d words read, longest wait %0d fclk cycles", frame, FRAME_WORDS, max_waits);

    // a longer or shorter frame leaves the index off 0 or keeps delivery going
    idle(DELIVERY_END_FCLK);
    read_register(ADDR_STATUS, status);
    if (status[25:16] != 10'd0)
      fail($sformatf("frame %0d: stream index %0d after %0d words", frame, status[25:16], FRAME_WORDS));
    if (status[2])
      fail($sformatf("frame %0d: STATUS %08x still delivering after %0d words", frame, status, FRAME_WORDS));
    if (status[4])
      fail($sformatf("frame %0d: STATUS %08x shows overrun", frame, status));
    if (!status[1])
      fail($sformatf("frame %0d: STATUS %08x not running with run set", frame, status));
  endtask

  task automatic check_frame(input int frame, input bit [31:0] words [FRAME_WORDS], inout int first_step);
    bit [31:0] expected [FRAME_WORDS];
    bit [31:0] header;
    int mismatches;
    int first_bad;

    header = {8'(frame), 20'(FRAME_STEPS), 4'b0000};
    if (words[0] != header)
      fail($sformatf("frame %0d: header %08x, expected %08x (sequence %0d, %0d steps, no flags)",
                     frame, words[0], header, frame, FRAME_STEPS));

    // the first integration starts at a boundary that depends on the handshake, so it is found from the level counts
    if (first_step < 0) begin
      for (int step = 0; (step + FRAME_STEPS) * STEP_CYCLES < presented.size(); step++)
        if (levels_match(step, words)) begin
          first_step = step;
          break;
        end
      if (first_step < 0) begin
        fail($sformatf("frame %0d: level counts match no step boundary", frame));
        return;
      end
      $display("frame %0d: integration starts at step %0d", frame, first_step);
    end

    expected_frame(first_step + FRAME_STEPS * frame, frame == 0, expected);
    mismatches = 0;
    first_bad = -1;
    for (int index = 1; index < FRAME_WORDS; index++)
      if (words[index] != expected[index]) begin
        if (first_bad < 0)
          first_bad = index;
        mismatches++;
      end
    if (mismatches > 0)
      fail($sformatf("frame %0d: %0d words differ from the model, first word %0d reads %08x, expected %08x",
                     frame, mismatches, first_bad, words[first_bad], expected[first_bad]));
  endtask

  task automatic run_done_stream();
    bit [31:0] words [FRAME_WORDS];
    int first_step;
    bit error;
    bit [31:0] rdata;
    int waits;
    realtime moment;

    release_both();

    // nothing in delivery yet, so STREAM must answer ERROR at once
    transfer(ADDR_STREAM, 1'b0, 32'd0, error, rdata, waits, moment);
    if (!error || waits != 1)
      fail($sformatf("STREAM read with no frame in delivery: %s after %0d wait states, expected ERROR at once",
                     error ? "ERROR" : "OKAY", waits));

    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_INT_STEPS, 32'(FRAME_STEPS));
    write_register(ADDR_CTRL, 32'h7);

    first_step = -1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      poll_done(frame);
      read_frame(frame, GAPS[frame], words);
      check_frame(frame, words, first_step);

      write_register(ADDR_IRQ_STATUS, 32'h1);
      idle(3);
      if (irq)
        fail($sformatf("frame %0d: irq high after done was cleared", frame));
    end
  endtask

  // xfer_reset
  task automatic fabric_reset_trial(input int offset);
    bit [31:0] status;
    int polls;
    int target;
    realtime write_end;
    realtime fall;
    realtime leave;
    realtime deadline;
    realtime cleared;
    bit taken;
    bit error;
    bit [31:0] rdata;
    phase_t finished;
    string what;

    what = $sformatf("offset %0d", offset);

    write_register(ADDR_INT_STEPS, 32'd128);
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      if (++polls > 100) begin
        fail($sformatf("%s: cfg_busy stays 1 after the INT_STEPS write", what));
        break;
      end
    end while (status[0]);

    // the reset falls 1 ns after the offset-th cclk rise that follows the edge ending the CTRL data phase
    write_register(ADDR_CTRL, 32'hf);
    write_end = edge_time;
    target = cclk_rises + offset;
    if (offset > 0) begin
      if (cclk_rise_time > write_end)
        target--;
      wait (cclk_rises >= target);
      #(cclk_rise_time + 1.0 - $realtime);
    end
    fall = $realtime;
    frst_n = 1'b0;
    $display("%s: frst_n falls %0.3f ns after the CTRL data phase ends, %0.3f ns after a cclk edge",
             what, fall - write_end, cclk_phase(fall));

    repeat (RESET_LOW_FCLK) @(posedge fclk);
    @(negedge fclk);
    frst_n = 1'b1;
    repeat (2) @(posedge fclk);
    leave = $realtime;
    #1.0;

    // cfg_busy, STATUS read at every edge
    deadline = leave + XFER_BOUND * period_ns + ACK_RETURN_FCLK * 20.0;
    cleared = 0.0;
    polls = 0;
    while (cleared == 0.0) begin
      bus_step(1'b1, ADDR_STATUS, 1'b0, 32'd0, taken, finished, error, rdata);
      if (finished.valid) begin
        if (error)
          fail($sformatf("%s: STATUS read got ERROR after the fabric reset", what));
        else if (!rdata[0])
          cleared = finished.address_time;
        else if (finished.address_time > deadline) begin
          fail($sformatf("%s: cfg_busy still 1 at %0.1f cclk cycles after the slave left reset",
                         what, (finished.address_time - leave) / period_ns));
          break;
        end
      end
      if (++polls > 100)
        break;
    end
    idle(1);
    if (cleared > 0.0)
      $display("%s: cfg_busy reads 0 from an address phase %0.1f cclk cycles after the slave left reset",
               what, (cleared - leave) / period_ns);

    check_register(ADDR_CTRL, CTRL_RESET, what);
    check_register(ADDR_INT_STEPS, INT_STEPS_RESET, what);
    check_register(ADDR_DELAY, DELAY_RESET, what);

    repeat (SETTLE_CCLK) @(posedge cclk);
  endtask

  task automatic run_xfer_reset();
    release_both();
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      if (offset > 0)
        pulse_compute_reset($sformatf("before offset %0d", offset));
      fabric_reset_trial(offset);
    end
  endtask

  // clocks and test selection
  initial begin
    realtime limit;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      verdict();
    end
    for (int s = 0; s < STREAMS; s++) begin
      generator[s] = 32'h9e37_79b9 * (s + 1);
      samples[s] = 2'd0;
    end
    data_phase = '{default: 0};

    fork
      forever begin
        #(period_ns / 2.0) cclk = 1'b1;
        #(period_ns / 2.0) cclk = 1'b0;
      end
      begin
        // 1 ps longer than 20 ns, so the fclk edges slide through every cclk phase
        #3.3;
        forever begin
          #10.0 fclk = 1'b1;
          #10.001 fclk = 1'b0;
        end
      end
    join_none

    limit = test_name == "done_stream" ? (FRAMES + 3) * FRAME_STEPS * STEP_CYCLES * period_ns : 1.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        verdict();
      end
    join_none

    $display("test %s: cclk %0.3f ns, fclk 20.001 ns", test_name, period_ns);
    case (test_name)
      "done_stream": run_done_stream();
      "xfer_reset": run_xfer_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(4);
    verdict();
  end

endmodule
