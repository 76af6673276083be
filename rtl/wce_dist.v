module wce_dist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  output reg          in_ready,
  input  wire [255:0] in_data,
  input  wire [19:0]  in_track,
  input  wire [3:0]   in_lane_valid,
  input  wire [3:0]   in_last,
  input  wire         accept_next,
  input  wire         send_next,
  input  wire         flush,
  output wire [3:0]   blk_valid,
  input  wire [3:0]   blk_ready,
  output wire [11:0]  blk_track,
  output wire [3:0]   blk_last,
  output wire [255:0] blk_data,
  input  wire [3:0]   cw_valid,
  output wire         blocks_empty,
  output reg  [15:0]  drop_count,
  output reg  [15:0]  commit_count
);

  wire         accept;
  reg          stage_valid;
  wire [3:0]   place_taken;
  wire [7:0]   place_part;
  wire [271:0] place_words;
  wire [3:0]   room;
  wire [2:0]   entered_count;
  reg  [2:0]   commit_step;
  reg  [2:0]   entered_step;
  reg  [11:0]  held;
  wire [3:0]   change;
  wire         drop_clk;

  assign accept = in_valid & in_ready;

  // beat register, written straight from the ports so that the fanout to the
  // fifos of all four partitions gets a cycle of its own. It loads in every
  // cycle and stage_valid marks an accepted beat: a clock gate on accept
  // left in_valid, after its 470 ps budget, too little time to reach gates
  // spread along the strip (-143 ps after the tree)
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : place

      reg         lane_valid;
      reg         last;
      reg  [4:0]  track;
      reg  [63:0] data;

      always @(posedge clk) begin
        lane_valid <= in_lane_valid[b];
        last <= in_last[b];
        track <= in_track[5*b+4:5*b];
        data <= in_data[64*b+63:64*b];
      end

      assign place_taken[b] = lane_valid & stage_valid;
      assign place_part[2*b+1:2*b] = track[4:3];
      assign place_words[68*b+67:68*b] = {last, track[2:0], data};

    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  genvar p;
  genvar e;
  generate
    for (p = 0; p < 4; p = p + 1) begin : part

      wire [3:0]   hit;
      reg  [3:0]   arrived;
      reg  [3:0]   bank_write;
      reg  [3:0]   bank_read;
      reg  [7:0]   bank_used;
      reg  [2:0]   order_write;
      reg  [2:0]   order_read;
      reg  [3:0]   taken;
      wire [543:0] entries;
      wire [31:0]  beats;
      wire [3:0]   head_mask;
      wire [3:0]   head_place;
      wire [7:0]   head_select;
      reg  [67:0]  head;
      wire         port_clk;
      reg  [67:0]  port_block;
      reg          full;
      reg          offer;
      wire         take;
      wire         full_next;
      wire [3:0]   place_room;
      wire         pop;
      wire [3:0]   place_pop;
      wire         beat_done;
      integer      k;

      // places of this partition
      assign hit[0] = place_taken[0] & (place_part[1:0] == p);
      assign hit[1] = place_taken[1] & (place_part[3:2] == p);
      assign hit[2] = place_taken[2] & (place_part[5:4] == p);
      assign hit[3] = place_taken[3] & (place_part[7:6] == p);

      // two entries for each place
      for (e = 0; e < 8; e = e + 1) begin : slot

        localparam integer SIDE = e % 2;

        wire        entry_clk;
        reg  [67:0] stored;

        wce_icg u_entry_gate (
          .clk         (clk),
          .enable      ((hit[e / 2] & (bank_write[e / 2] == SIDE[0])) | ~rst_n),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always @(posedge entry_clk) begin
          stored <= place_words[68*(e/2)+67:68*(e/2)];
        end

        assign entries[68*e+67:68*e] = stored;

      end

      // arrival order, a place mask for each beat
      for (e = 0; e < 8; e = e + 1) begin : order

        localparam integer ENTRY = e;

        wire       beat_clk;
        reg  [3:0] mask;

        wce_icg u_beat_gate (
          .clk         (clk),
          .enable      (((arrived != 4'd0) & (order_write == ENTRY[2:0])) | ~rst_n),
          .test_enable (scan_en),
          .gclk        (beat_clk)
        );

        always @(posedge beat_clk) begin
          mask <= arrived;
        end

        assign beats[4*e+3:4*e] = mask;

      end

      // lowest unsent place of the oldest beat
      assign head_mask = beats[4*order_read +: 4] & ~taken;
      assign head_place[0] = head_mask[0];
      assign head_place[1] = head_mask[1] & ~head_mask[0];
      assign head_place[2] = head_mask[2] & ~(|head_mask[1:0]);
      assign head_place[3] = head_mask[3] & ~(|head_mask[2:0]);

      for (e = 0; e < 8; e = e + 1) begin : pick
        localparam integer SIDE = e % 2;
        assign head_select[e] = head_place[e / 2] & (bank_read[e / 2] == SIDE[0]);
      end

      always @(*) begin
        head = 68'd0;
        for (k = 0; k < 8; k = k + 1) begin
          head = head | ({68{head_select[k]}} & entries[68*k +: 68]);
        end
      end

      // port register, refilled from the head in the cycle its block leaves
      assign take = offer & blk_ready[p];
      assign pop = (bank_used != 8'd0) & (take | ~full);
      assign full_next = pop | (full & ~take);

      wce_icg u_port_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gclk        (port_clk)
      );

      always @(posedge port_clk) begin
        port_block <= head;
      end

      assign blk_valid[p] = offer;
      assign blk_data[64*p+63:64*p] = port_block[63:0];
      assign blk_track[3*p+2:3*p] = port_block[66:64];
      assign blk_last[p] = port_block[67];
      assign place_pop = {4{pop}} & head_place;
      assign beat_done = ((head_mask & ~head_place) == 4'd0);

      // a beat may follow only if every place keeps a free entry after the
      // blocks in the beat register and a beat in this cycle, since in_ready is
      // set before that beat is seen
      for (e = 0; e < 4; e = e + 1) begin : place_state
        wire [2:0] load;
        assign load = {1'b0, bank_used[2*e+1:2*e]} + {2'b0, arrived[e]} + {2'b0, hit[e]} + {2'b0, in_ready};
        assign place_room[e] = (load <= 3'd1);
      end

      assign room[p] = &place_room;

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          arrived <= 4'd0;
          bank_write <= 4'd0;
          bank_read <= 4'd0;
          bank_used <= 8'd0;
          order_write <= 3'd0;
          order_read <= 3'd0;
          taken <= 4'd0;
          full <= 1'b0;
          offer <= 1'b0;
        end else begin
          arrived <= hit;
          bank_write <= bank_write ^ hit;
          bank_read <= bank_read ^ place_pop;
          for (k = 0; k < 4; k = k + 1) begin
            bank_used[2*k +: 2] <= bank_used[2*k +: 2] + {1'b0, arrived[k]} - {1'b0, place_pop[k]};
          end
          if (arrived != 4'd0) begin
            order_write <= order_write + 3'd1;
          end
          if (pop) begin
            if (beat_done) begin
              order_read <= order_read + 3'd1;
              taken <= 4'd0;
            end else begin
              taken <= taken | head_place;
            end
          end

          // blk_valid takes the send enable of the next cycle, so that it
          // stays a flop output and is already low in the first cycle with
          // sending off, while a block held back stays in the port register
          full <= full_next;
          offer <= full_next & send_next;
        end
      end

    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_next & (&room);
    end
  end

  // blocks held in the beat register, fifos and partitions
  assign entered_count = {2'b0, place_taken[0]} + {2'b0, place_taken[1]} + {2'b0, place_taken[2]} + {2'b0, place_taken[3]};
  assign change = {1'b0, entered_step} - {1'b0, commit_step};
  assign blocks_empty = (held == 12'd0) & (entered_step == 3'd0) & (place_taken == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_step <= 3'd0;
      commit_count <= 16'd0;
    end else begin
      commit_step <= {2'b0, cw_valid[0]} + {2'b0, cw_valid[1]} + {2'b0, cw_valid[2]} + {2'b0, cw_valid[3]};
      commit_count <= commit_count + {13'b0, commit_step};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      entered_step <= 3'd0;
      held <= 12'd0;
    end else begin
      entered_step <= entered_count;
      held <= held + {{8{change[3]}}, change};
    end
  end

  // dropped blocks, where a beat taken just before the request may still be
  // in the beat register or on its way into the held count at the flush and
  // is added as well
  wce_icg u_drop_gate (
    .clk         (clk),
    .enable      (flush | ~rst_n),
    .test_enable (scan_en),
    .gclk        (drop_clk)
  );

  always @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + {4'b0, held} + {13'b0, entered_step} + {13'b0, entered_count};
    end
  end

endmodule
