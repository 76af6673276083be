`define SLOT_COUNT(side) {side.u_slot.cycle, side.u_slot.active, side.u_slot.track, side.u_slot.ready, \
  side.u_slot.blocks, side.u_slot.pointer, side.u_slot.last, side.u_slot.part_idle}

`define SLOT_PHASES(side) {side.u_slot.chunk_load, side.u_slot.hold_b_load, side.u_slot.first_phase, \
  side.u_slot.first_load, side.u_slot.row_load, side.u_slot.row, side.u_slot.bypass, side.u_slot.even_index, \
  side.u_slot.odd_index, side.u_slot.score_batch, side.u_slot.csel_first, side.u_slot.weight_rds, \
  side.u_slot.weight_run, side.u_slot.weight_parity}

`define SEARCH_FROM(side, first) (side.u_slot.active && side.u_slot.cycle >= (first))

`define SLOT_REACHABLE(side) (side.u_slot.cycle <= 6'd39 && !(side.u_slot.active && side.u_slot.cycle == 6'd0))

`define SLOT_BATCH(side) (side.u_slot.score_batch == side.u_slot.cycle - 6'd5 \
  || (side.u_slot.cycle == 6'd0 && side.u_slot.score_batch == 6'd0))
