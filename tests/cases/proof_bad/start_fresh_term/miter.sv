module top_020_miter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  input  wire [50:0] status
);

  wire        started;
  wire        gold_ring_out_valid;
  wire [7:0]  gold_ring_out_data;
  wire [50:0] gold_status_hold;
  wire        gold_config_ack;
  wire        gold_config_valid;
  wire [15:0] gold_weights;
  wire        gold_enable;
  wire        gold_credit_load;
  wire        gold_mbist_start;
  wire        gold_reset_n;
  wire        gold_ring_reset_n;
  wire        gate_ring_out_valid;
  wire [7:0]  gate_ring_out_data;
  wire [50:0] gate_status_hold;
  wire        gate_config_ack;
  wire        gate_config_valid;
  wire [15:0] gate_weights;
  wire        gate_enable;
  wire        gate_credit_load;
  wire        gate_mbist_start;
  wire        gate_reset_n;
  wire        gate_ring_reset_n;

  clock_rules rules (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .started    (started)
  );

  config_transfer gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (gold_ring_out_valid),
    .ring_out_data  (gold_ring_out_data),
    .status         (status),
    .status_hold    (gold_status_hold),
    .config_ack     (gold_config_ack),
    .config_valid   (gold_config_valid),
    .w_rds          (gold_weights[3:0]),
    .w_run          (gold_weights[7:4]),
    .w_par          (gold_weights[11:8]),
    .lane_credit    (gold_weights[15:12]),
    .enable         (gold_enable),
    .credit_load    (gold_credit_load),
    .mbist_start    (gold_mbist_start),
    .reset_n        (gold_reset_n),
    .ring_reset_n   (gold_ring_reset_n)
  );

  gate_config_transfer gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (gate_ring_out_valid),
    .ring_out_data  (gate_ring_out_data),
    .status         (status),
    .status_hold    (gate_status_hold),
    .config_ack     (gate_config_ack),
    .config_valid   (gate_config_valid),
    .w_rds          (gate_weights[3:0]),
    .w_run          (gate_weights[7:4]),
    .w_par          (gate_weights[11:8]),
    .lane_credit    (gate_weights[15:12]),
    .enable         (gate_enable),
    .credit_load    (gate_credit_load),
    .mbist_start    (gate_mbist_start),
    .reset_n        (gate_reset_n),
    .ring_reset_n   (gate_ring_reset_n)
  );

  // both sides start from the same state, the ring node idle after a start
  // and two weight writes since both resets. The clk copy has taken every
  // transfer, so its start reference is 1, and the request toggle stands at
  // 1, acknowledged
  `define START_STATE(side) ( \
    {side.reset_n, side.u_reset_sync.stage1, side.u_reset_sync.stage2} == 3'b111 && \
    {side.ring_reset_n, side.u_ring_reset_sync.stage1, side.u_ring_reset_sync.stage2} == 3'b111 && \
    {side.u_ring.u_reset_sync.stage1, side.u_ring.u_reset_sync.stage2} == 2'b11 && \
    {side.u_ring.enable, side.u_ring.lane_credit, side.u_ring.w_par, side.u_ring.w_run, side.u_ring.w_rds} == 17'h18135 && \
    side.u_ring.start_toggle && !side.u_ring.fresh && !side.u_ring.pending && side.u_ring.settle == 2'd3 && \
    side.u_ring.config_request && side.u_ring.config_hold == 19'h38135 && \
    {side.u_ring.u_ack_sync.stage1, side.u_ring.u_ack_sync.stage2} == 2'b11 && \
    {side.u_ring.u_valid_sync.stage1, side.u_ring.u_valid_sync.stage2} == 2'b11 && \
    {side.u_ring.previous_valid, side.u_ring.position, side.u_ring.out_valid, side.u_ring.ring_out_data} == 12'd0 && \
    {side.u_ring.write_request, side.u_ring.read_request, side.u_ring.register_address} == 10'h202 && \
    {side.u_ring.status, side.u_ring.status_ack, side.u_ring.u_status_sync.stage1, side.u_ring.u_status_sync.stage2} == {51'd0, 3'b111} && \
    {side.u_cfg.config_ack, side.u_cfg.config_valid, side.u_cfg.credit_load, side.u_cfg.mbist_start} == 4'b1100 && \
    {side.u_cfg.enable, side.u_cfg.lane_credit, side.u_cfg.w_par, side.u_cfg.w_run, side.u_cfg.w_rds} == 17'h18135 && \
    side.u_cfg.start_seen && {side.u_cfg.u_request_sync.stage1, side.u_cfg.u_request_sync.stage2} == 2'b11 && \
    {side.u_cfg.settle, side.u_cfg.status_request, side.u_cfg.status_hold} == {2'd3, 52'd0} && \
    {side.u_cfg.u_ack_sync.stage1, side.u_cfg.u_ack_sync.stage2} == 2'b11)

  always @* begin
    if (!started) begin
      assume (rst_n && ring_rst_n);
      assume (`START_STATE(gold));
      assume (`START_STATE(gate));
    end
  end

  // outputs
  always @* begin
    mbist_start: assert (gold_mbist_start == gate_mbist_start);
    config_copy: assert ({gold_config_ack, gold_config_valid, gold_weights, gold_enable, gold_credit_load}
      == {gate_config_ack, gate_config_valid, gate_weights, gate_enable, gate_credit_load});
    status_copy: assert (gold_status_hold == gate_status_hold);
    ring_out: assert ({gold_ring_out_valid, gold_ring_out_data} == {gate_ring_out_valid, gate_ring_out_data});
    resets: assert ({gold_reset_n, gold_ring_reset_n} == {gate_reset_n, gate_ring_reset_n});
  end

endmodule
