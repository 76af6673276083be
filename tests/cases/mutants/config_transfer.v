// ring node and clk copy of the configuration joined as in songea_wce, with
// both reset synchronisers and their registered copies on clk
module config_transfer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire [50:0] status,
  output wire [50:0] status_hold,
  output wire        config_ack,
  output wire        config_valid,
  output wire [3:0]  w_rds,
  output wire [3:0]  w_run,
  output wire [3:0]  w_par,
  output wire [3:0]  lane_credit,
  output wire        enable,
  output wire        credit_load,
  output wire        mbist_start,
  output reg         reset_n,
  output reg         ring_reset_n
);

  wire        core_rst_n;
  wire        ring_rst_sync_n;
  wire [18:0] config_hold;
  wire        config_request;
  wire        status_request;
  wire        status_ack;

  // core reset
  wce_rst_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  always @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // ring reset on clk
  wce_rst_sync u_ring_reset_sync (
    .clk         (clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  always @(posedge clk) begin
    ring_reset_n <= ring_rst_sync_n;
  end

  wce_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .config_hold    (config_hold),
    .config_request (config_request),
    .config_ack     (config_ack),
    .config_valid   (config_valid),
    .w_rds          (w_rds),
    .w_run          (w_run),
    .w_par          (w_par),
    .lane_credit    (lane_credit),
    .enable         (enable),
    .credit_load    (credit_load),
    .mbist_start    (mbist_start),
    .status         (status),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

  wce_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_hold    (config_hold),
    .config_request (config_request),
    .config_ack     (config_ack),
    .config_valid   (config_valid),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

endmodule
