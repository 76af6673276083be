// clock and reset rules of the specification for proofs with free clocks
// (multiclock on), counted in steps of the global clock. A reset that spans
// n + 1 edges of its clock lasts more than n cycles, so the minimum lengths
// of 8 clk and 4 ring_clk cycles are taken as 9 and 5 edges. A ring_clk
// period of 20 ns holds 17 or 18 clk edges of 1.176 ns
module clock_rules #(
  parameter CORE_RESET = 9,
  parameter RING_RESET = 5,
  parameter RATIO_LOW = 17,
  parameter RATIO_HIGH = 18
) (
  input  wire clk,
  input  wire ring_clk,
  input  wire rst_n,
  input  wire ring_rst_n,
  output reg  started = 1'b0
);

  reg       past_clk;
  reg       past_ring_clk;
  reg       past_rst_n;
  reg       past_ring_rst_n;
  reg [4:0] core_edges;
  reg [2:0] ring_edges;
  reg [4:0] gap;
  reg       ring_seen;
  wire      clk_edge;
  wire      ring_edge;

  assign clk_edge = clk & ~past_clk;
  assign ring_edge = ring_clk & ~past_ring_clk;

  always @($global_clock) begin
    started <= 1'b1;
    past_clk <= clk;
    past_ring_clk <= ring_clk;
    past_rst_n <= rst_n;
    past_ring_rst_n <= ring_rst_n;
    core_edges <= rst_n ? 5'd0 : core_edges + {4'd0, clk_edge & (core_edges != 5'd31)};
    ring_edges <= ring_rst_n ? 3'd0 : ring_edges + {2'd0, ring_edge & (ring_edges != 3'd7)};
    gap <= ring_edge ? {4'd0, clk_edge} : gap + {4'd0, clk_edge & (gap != 5'd31)};
    ring_seen <= ring_seen | ring_edge;
  end

  // the counts start clear, and the last ring_clk edge before the first step
  // lies at any phase
  always @(*) begin
    if (!started) begin
      assume (core_edges == 5'd0 && ring_edges == 3'd0 && ring_seen);
    end
  end

  // minimum reset lengths, clk and ring_clk edges while the reset is low
  always @(*) begin
    if (started && rst_n && !past_rst_n) begin
      assume (core_edges >= CORE_RESET);
    end
    if (started && ring_rst_n && !past_ring_rst_n) begin
      assume (ring_edges >= RING_RESET);
    end
  end

  // clk edges from one ring_clk edge up to the next
  always @(*) begin
    if (started) begin
      assume (gap <= RATIO_HIGH);
      if (ring_edge && ring_seen) begin
        assume (gap >= RATIO_LOW);
      end
    end
  end

endmodule
