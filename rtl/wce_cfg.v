module wce_cfg (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  input  wire [18:0] config_hold,
  input  wire        config_request,
  output reg         config_ack,
  output reg         config_valid,
  output reg  [3:0]  w_rds,
  output reg  [3:0]  w_run,
  output reg  [3:0]  w_par,
  output reg  [3:0]  lane_credit,
  output reg         enable,
  output reg         credit_load,
  output reg         mbist_start,
  input  wire [50:0] status,
  output reg  [50:0] status_hold,
  output reg         status_request,
  input  wire        status_ack
);

  wire       request_seen;
  wire       ack_seen;
  wire       settled;
  wire       capture;
  wire       toggle;
  wire       fresh;
  reg        start_seen;
  reg  [1:0] settle;
  wire       send;
  wire       copy_clk;
  wire       status_clk;

  wce_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_seen)
  );

  wce_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (ack_seen)
  );

  // Configuration copy. A request that stands when the core reset ends is
  // never taken, since the ring still counts itself idle and can load its
  // next word at any ring_clk edge. The acknowledge follows the request
  // until the synchroniser has settled, and only a later toggle is taken.
  // It does not follow while the ring node is in reset, whose request falls
  // to 0 with its reset. No transfer is taken while the ring node is in
  // reset, since a request raised before that reset would carry the old
  // configuration.
  assign settled = (settle == 2'd3);
  assign capture = (request_seen != config_ack) & settled & ring_rst_n;
  assign toggle = config_hold[17];
  assign fresh = config_hold[18];

  always @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      credit_load <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      credit_load <= capture & ~config_valid;
      mbist_start <= capture & ~fresh & (toggle != (start_seen ^ mbist_start)) & ring_rst_n;
      if (capture || (!settled && ring_rst_n)) begin
        config_ack <= request_seen;
      end
      if (capture) begin
        config_valid <= 1'b1;
      end
    end
  end

  // the start reference follows the ring's toggle and is cleared by the ring
  // reset alone, so that a start in the first update after a core reset is
  // seen and refused. No start is taken during the ring reset, since a word
  // still in transfer would then differ from the cleared reference. The
  // reference moves at the edge at which the MBIST controller checks the
  // start, under the same reset, so that a start taken at the first edge of
  // a core reset and then dropped is carried again by the next update. A
  // start still waiting for its check counts as seen.
  always @(posedge clk) begin
    if (!ring_rst_n) begin
      start_seen <= 1'b0;
    end else if (mbist_start && rst_n) begin
      start_seen <= ~start_seen;
    end
  end

  wce_icg u_copy_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (!rst_n) begin
      w_rds <= 4'd4;
      w_run <= 4'd2;
      w_par <= 4'd1;
      lane_credit <= 4'd8;
      enable <= 1'b1;
    end else begin
      w_rds <= config_hold[3:0];
      w_run <= config_hold[7:4];
      w_par <= config_hold[11:8];
      lane_credit <= config_hold[15:12];
      enable <= config_hold[16];
    end
  end

  // status copy, sent again as soon as the last one is taken
  assign send = settled & (ack_seen == status_request);

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      status_request <= 1'b0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end else if (send) begin
      status_request <= ~status_request;
    end
  end

  wce_icg u_status_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always @(posedge status_clk) begin
    if (!rst_n) begin
      status_hold <= 51'd0;
    end else begin
      status_hold <= status;
    end
  end

endmodule
