`timescale 1ns/1ps

package wce_watch;

  // set by the bench in every cycle in which no partition may be offered a block
  bit    offer_stop;

  // set by the bench in every cycle in which no track may start a search
  bit    room_stop;

  // checkers in place, and their messages for the bench's verdict
  int    watched;
  string faults [$];

endpackage

// Holds a partition's ports to the interface and to the slot order of the
// specification. The partition bench connects it to its dut, and
// tb/wce_part_bind.sv puts a copy into every wce_part of the top's bench.
module wce_part_watch #(
  parameter int SLOT = 40
) (
  input wire       clk,
  input wire       rst_n,
  input wire       blk_valid,
  input wire       blk_ready,
  input wire [2:0] blk_track,
  input wire       blk_last,
  input wire       cw_valid,
  input wire [2:0] cw_track,
  input wire       cw_last,
  input wire [7:0] trk_room,
  input wire       part_idle,
  input wire       bist_en
);

  // slot order
  bit known;
  bit fresh;
  int position;
  int track;
  bit running;
  int blocks;
  bit running_last;
  bit stop_before;
  bit idle_before;

  // input register and windows
  bit held;
  int held_track;
  bit held_last;
  int stored [8];
  int first_index [8];
  bit flags [8][64];

  // codeword of the last commit
  bit expect_valid;
  int expect_track;
  bit expect_last;

  string where;

  initial begin
    known = 1'b0;
    where = $sformatf("%m");
    wce_watch::watched++;
  end

  function automatic void report(input string message);
    wce_watch::faults.push_back($sformatf("%s: %s (slot cycle %0d, track %0d)", where, message, position, track));
  endfunction

  function automatic bit window_ready(input int t);
    if (stored[t] >= 3) return 1'b1;
    if (stored[t] >= 1 && flags[t][first_index[t] % 64]) return 1'b1;
    if (stored[t] >= 2 && flags[t][(first_index[t] + 1) % 64]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    bit stopped;
    bit start;
    bit reading;
    int read_bank;
    bit write;
    int write_index;
    bit accept;

    if (wce_watch::offer_stop && blk_valid === 1'b1) begin
      report("blk_valid high between the power-down request and the opening of the clamps");
    end

    if (wce_watch::room_stop && trk_room !== 8'd0) begin
      report("trk_room high while the ring node was in reset");
    end

    if (rst_n !== 1'b1) begin
      known = 1'b1;
      fresh = 1'b1;
      position = 0;
      track = 0;
      running = 1'b0;
      stop_before = 1'b0;
      idle_before = 1'b0;
      held = 1'b0;
      expect_valid = 1'b0;
      for (int t = 0; t < 8; t++) begin
        stored[t] = 0;
        first_index[t] = 0;
      end
    end else if (known) begin
      stopped = bist_en || stop_before;

      // a slot searches when its track holds enough blocks at its first cycle
      start = 1'b0;
      if (position == 0) begin
        start = window_ready(track) && trk_room[track] === 1'b1 && !stopped;
        running = start;
        if (start) begin
          running_last = flags[track][first_index[track] % 64];
          if (running_last) begin
            blocks = 1;
          end else if (stored[track] >= 2 && flags[track][(first_index[track] + 1) % 64]) begin
            blocks = 2;
          end else begin
            blocks = 3;
          end
        end
      end

      // port checks
      if (cw_valid !== expect_valid) begin
        report($sformatf("cw_valid is %b where the slot order gives %b", cw_valid, expect_valid));
      end else if (expect_valid && (cw_track !== 3'(expect_track) || cw_last !== expect_last)) begin
        report($sformatf("codeword of track %0d, last %b, where the slot order gives track %0d, last %b", cw_track, cw_last,
                         expect_track, expect_last));
      end
      if (blk_ready === 1'b1 && held) begin
        report("blk_ready high with a block in the input register");
      end
      if (blk_ready !== 1'b1 && !held && !fresh) begin
        report("blk_ready low with the input register empty");
      end
      if (part_idle === 1'b1 && running) begin
        report("part_idle high during a search");
      end
      if (idle_before && start) begin
        report("a search started in the cycle after part_idle");
      end

      // block reads of the search, one bank a cycle
      reading = 1'b0;
      read_bank = 0;
      if (running && position < blocks) begin
        reading = 1'b1;
        read_bank = (first_index[track] + position) % 2;
      end

      // write of the held block, which waits for room and for its bank
      write = 1'b0;
      if (held && !stopped && stored[held_track] < 64) begin
        write_index = first_index[held_track] + stored[held_track];
        write = !(reading && read_bank == write_index % 2);
        if (write) begin
          flags[held_track][write_index % 64] = held_last;
          stored[held_track]++;
        end
      end

      accept = blk_valid === 1'b1 && blk_ready === 1'b1;
      if (accept) begin
        held = 1'b1;
        held_track = int'(blk_track);
        held_last = blk_last;
      end else if (write) begin
        held = 1'b0;
      end

      // commit in the last cycle, codeword in the first of the next slot
      expect_valid = 1'b0;
      if (running && position == SLOT - 1) begin
        expect_valid = 1'b1;
        expect_track = track;
        expect_last = running_last;
        first_index[track] = (first_index[track] + 1) % 128;
        stored[track]--;
      end

      idle_before = part_idle === 1'b1;
      stop_before = bist_en === 1'b1;
      fresh = 1'b0;
      position++;
      if (position == SLOT) begin
        position = 0;
        track = (track + 1) % 8;
        running = 1'b0;
      end
    end
  end

endmodule
