module corr_dump
  import corr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic                cross_en,
  input  logic                auto_now,
  input  logic                cross_now,
  input  logic [SUM_BITS-1:0] auto_head,
  input  logic [SUM_BITS-1:0] cross_head,
  output logic                auto_enable,
  output logic                cross_enable,
  output logic                auto_chain_enable,
  output logic                cross_chain_enable,
  output logic [SUM_BITS-1:0] dump_data,
  output logic                dump_valid
);

  localparam int WORD_BITS = $clog2(DUMP_WORDS);

  // products seen in the running step
  logic auto_seen;
  logic cross_seen;

  // halves to dump from the last load
  logic auto_next;
  logic cross_next;
  logic auto_dump;
  logic cross_dump;

  assign auto_next = auto_seen | auto_now;
  assign cross_next = (cross_seen | cross_now) & cross_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_seen <= 1'b0;
      cross_seen <= 1'b0;
      auto_dump <= 1'b0;
      cross_dump <= 1'b0;
    end else if (load) begin
      auto_seen <= 1'b0;
      cross_seen <= 1'b0;
      auto_dump <= auto_next;
      cross_dump <= cross_next;
    end else begin
      auto_seen <= auto_next;
      cross_seen <= cross_seen | cross_now;
    end
  end

  // word counter
  // a step with cross products always has auto products, so the auto half alone starts the count
  logic                 dumping;
  logic [WORD_BITS-1:0] word;
  logic                 in_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumping <= 1'b0;
      word <= '0;
    end else if (load) begin
      dumping <= auto_next;
      word <= '0;
    end else if (dumping) begin
      word <= word + 1'b1;
      if (word == WORD_BITS'(DUMP_WORDS - 1)) begin
        dumping <= 1'b0;
      end
    end
  end

  assign in_cross = word >= WORD_BITS'(2 * LAGS);

  // gate enables
  // an accumulator that saw no valid product is still zero, so its half skips the clear at load
  logic auto_shift;
  logic cross_shift;

  assign auto_shift = dumping & ~in_cross & auto_dump;
  assign cross_shift = dumping & in_cross & cross_dump;

  assign auto_enable = auto_now | (load & auto_seen) | ~rst_n;
  assign cross_enable = cross_now | (load & cross_seen) | ~rst_n;
  assign auto_chain_enable = (load & auto_next) | auto_shift | ~rst_n;
  assign cross_chain_enable = (load & cross_next) | cross_shift | ~rst_n;

  // dump register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_data <= '0;
    end else if (auto_shift) begin
      dump_valid <= 1'b1;
      dump_data <= auto_head;
    end else if (cross_shift) begin
      dump_valid <= 1'b1;
      dump_data <= cross_head;
    end else begin
      dump_valid <= 1'b0;
      dump_data <= '0;
    end
  end

endmodule
