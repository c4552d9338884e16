module corr_event_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic       toggle;
  logic       synced;
  logic       last;
  logic [2:0] arm;

  // source toggle
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (src_pulse) begin
      toggle <= ~toggle;
    end
  end

  corr_sync #(.STAGES(2)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle),
    .q     (synced)
  );

  // edge detect
  // pulses stay off for three cycles after a destination reset, until the
  // synchronizer has caught up with a source toggle that was left at 1
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      last      <= 1'b0;
      arm       <= 3'b000;
      dst_pulse <= 1'b0;
    end else begin
      last      <= synced;
      arm       <= {arm[1:0], 1'b1};
      dst_pulse <= arm[2] & (synced ^ last);
    end
  end

endmodule
