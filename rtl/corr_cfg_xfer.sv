module corr_cfg_xfer #(
  parameter int WIDTH = 40,
  parameter logic [WIDTH-1:0] RESET_VALUE = WIDTH'({16'h0000, 20'd64, 4'b0110})
) (
  input  logic             fclk,
  input  logic             f_rst_n,
  input  logic [WIDTH-1:0] cfg_f,
  input  logic             send,
  input  logic             c_reset_f,
  output logic             busy,
  input  logic             cclk,
  input  logic             c_rst_n,
  input  logic             f_reset_c,
  output logic [WIDTH-1:0] cfg_c,
  output logic             cfg_valid_c,
  output logic             cfg_update_c
);

  logic             pending;
  logic             req;
  logic             ack;
  logic             req_c;
  logic             ack_f;
  logic             launch;
  logic             capture;
  logic [WIDTH-1:0] held;

  // fabric side
  corr_sync #(.STAGES(2)) u_ack_sync (
    .clk   (fclk),
    .rst_n (f_rst_n),
    .d     (ack),
    .q     (ack_f)
  );

  assign launch = ~req & ~ack_f & (pending | send);

  // pending leaves reset set, and a compute reset sets it again, to resend the
  // whole configuration
  always_ff @(posedge fclk or negedge f_rst_n) begin
    if (!f_rst_n) begin
      pending <= 1'b1;
      req     <= 1'b0;
    end else if (c_reset_f) begin
      pending <= 1'b1;
      req     <= 1'b0;
    end else if (launch) begin
      pending <= 1'b0;
      req     <= 1'b1;
    end else begin
      if (send) begin
        pending <= 1'b1;
      end
      if (ack_f) begin
        req <= 1'b0;
      end
    end
  end

  // held has no reset: a capture can still take it two cclk edges after a fabric reset
  // has cleared req, and every capture follows a launch that loaded it
  always_ff @(posedge fclk) begin
    if (f_rst_n && !c_reset_f && launch) begin
      held <= cfg_f;
    end
  end

  assign busy = pending | (req & ~ack_f);

  // compute side
  corr_sync #(.STAGES(2)) u_req_sync (
    .clk   (cclk),
    .rst_n (c_rst_n),
    .d     (req),
    .q     (req_c)
  );

  assign capture = req_c & ~ack & ~f_reset_c;

  always_ff @(posedge cclk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      ack          <= 1'b0;
      cfg_c        <= RESET_VALUE;
      cfg_valid_c  <= 1'b0;
      cfg_update_c <= 1'b0;
    end else begin
      ack          <= req_c & ~f_reset_c;
      cfg_update_c <= capture;
      if (capture) begin
        cfg_c       <= held;
        cfg_valid_c <= 1'b1;
      end
    end
  end

  // the word taken by a capture has stood since before its request was first sampled
  held_stable_at_capture: assert property (
    @(posedge cclk) capture |-> $stable(held) && $past($stable(held))
  );

endmodule
