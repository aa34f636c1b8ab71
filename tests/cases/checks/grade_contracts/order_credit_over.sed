# module: tile_sched
# expect: attn_tile: order entry pushed into a full queue
s/assign order_room = entries_pending < PENDING_WIDTH'(ORDER_DEPTH);/assign order_room = entries_pending <= PENDING_WIDTH'(ORDER_DEPTH);/
