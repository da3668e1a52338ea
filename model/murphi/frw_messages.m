-- ==========================================================================
-- frw_messages.m  Slot, seam, credit and completion message model
-- ==========================================================================

-- Column 0 is the left tile and column 1 the right tile. Core 1 deblocks
-- the seam between them, so its seam blocks travel from slice 1 to slice 0
-- and the completions travel back from slice 0 to slice 1.

const
  TILE_WIDTH   : 1;       -- superblocks in a tile row
  SUPERBLOCKS  : 4;       -- superblocks per column in one run
  BLOCKS       : 2;       -- pixel blocks per superblock
  BEATS        : 2;       -- seam beats per superblock seam
  CREDITS      : 2;       -- receive FIFO entries, one credit each
  SKID         : 2;       -- ingress entries
  BURSTS       : 2;       -- line bursts per superblock
  RULE_FIVE    : true;    -- core keeps rule 5 (seam ahead of reuse)
  SEAM_ORDER   : true;    -- core sends its seams in row order
  RETIRE_ORDER : true;    -- receive entries retire and complete in arrival order

  ROWS         : SUPERBLOCKS / TILE_WIDTH;

type
  column_t  : 0..1;
  slot_t    : 0..1;
  sb_t      : 0..SUPERBLOCKS - 1;
  sb_count  : 0..SUPERBLOCKS;
  row_t     : 0..ROWS - 1;
  block_t   : 0..BLOCKS - 1;
  beat_t    : 0..BEATS;
  credit_t  : 0..CREDITS;
  skid_t    : 0..SKID;
  burst_t   : 0..BURSTS - 1;
  ready_t   : 0..2;

  kind_t    : enum { PIXEL, SEAM };
  state_t   : enum { FREE, OPEN, READY };
  rx_state  : enum { WAITING, MERGING, WRITTEN };

  ingress_entry : record
    kind  : kind_t;
    sb    : sb_t;
    first : boolean;
    last  : boolean;
    row   : row_t;
  end;

  slot_rec : record
    state        : state_t;
    sb           : sb_t;
    row          : row_t;
    need_left    : boolean;
    need_right   : boolean;
    last_taken   : boolean;
    right_issued : boolean;
    right_done   : boolean;
    left_done    : boolean;
  end;

  rx_entry : record
    state : rx_state;
    row   : row_t;
    last  : boolean;
    slot  : slot_t;
  end;

  completion : record
    row  : row_t;
    last : boolean;
  end;

  core_rec : record
    next_sb    : sb_count;
    next_block : block_t;
    seam_sent  : array [row_t] of boolean;
  end;

  slice_rec : record
    ingress       : array [0..SKID - 1] of ingress_entry;
    ingress_count : skid_t;
    slot          : array [slot_t] of slot_rec;
    strips        : array [sb_t] of 0..BLOCKS;
    writes        : array [sb_t] of 0..BLOCKS;
    report_sb     : sb_count;
    read_sb       : sb_count;
    ready_count   : ready_t;
    burst         : burst_t;
    rel_pending   : boolean;
    rel_last      : boolean;
  end;

var
  core       : array [column_t] of core_rec;
  slice      : array [column_t] of slice_rec;

  tx_beats   : beat_t;
  tx_row     : row_t;
  credits    : credit_t;

  rx         : array [0..CREDITS - 1] of rx_entry;
  rx_count   : credit_t;

  status     : array [0..CREDITS - 1] of completion;
  stat_count : credit_t;

-- Superblock geometry

function left_edge_sb(row : row_t) : sb_t;
begin
  return row * TILE_WIDTH;
end;

function right_edge_sb(row : row_t) : sb_t;
begin
  return row * TILE_WIDTH + TILE_WIDTH - 1;
end;

function core_done(c : column_t; s : slot_t) : boolean;
begin
  return slice[c].slot[s].state = OPEN
       & slice[c].slot[s].last_taken
       & slice[c].strips[slice[c].slot[s].sb] = 0
       & slice[c].writes[slice[c].slot[s].sb] = 0;
end;

function complete(c : column_t; s : slot_t) : boolean;
begin
  return core_done(c, s)
       & (!slice[c].slot[s].need_right | slice[c].slot[s].right_done)
       & (!slice[c].slot[s].need_left | slice[c].slot[s].left_done);
end;

-- Seam targets

-- The receiver gives a beat to the oldest slot whose right seam is needed
-- and whose last beat has not yet been handed to the merge. Returns 2 when
-- no slot qualifies.
function right_target() : 0..2;
var best : 0..2;
begin
  best := 2;
  for s : slot_t do
    if slice[0].slot[s].state = OPEN
     & slice[0].slot[s].need_right
     & !slice[0].slot[s].right_issued then
      if best = 2 then
        best := s;
      elsif slice[0].slot[s].sb < slice[0].slot[best].sb then
        best := s;
      end;
    end;
  end;
  return best;
end;

-- The last completion marks the oldest slot whose left seam is open.
function left_target() : 0..2;
var best : 0..2;
begin
  best := 2;
  for s : slot_t do
    if slice[1].slot[s].state = OPEN
     & slice[1].slot[s].need_left
     & !slice[1].slot[s].left_done then
      if best = 2 then
        best := s;
      elsif slice[1].slot[s].sb < slice[1].slot[best].sb then
        best := s;
      end;
    end;
  end;
  return best;
end;

-- Queues

procedure ingress_push(c : column_t; kind : kind_t; sb : sb_t; first : boolean; last : boolean; row : row_t);
var n : skid_t;
begin
  n := slice[c].ingress_count;
  slice[c].ingress[n].kind := kind;
  slice[c].ingress[n].sb := sb;
  slice[c].ingress[n].first := first;
  slice[c].ingress[n].last := last;
  slice[c].ingress[n].row := row;
  if kind = SEAM then
    undefine slice[c].ingress[n].sb;
    undefine slice[c].ingress[n].first;
    undefine slice[c].ingress[n].last;
  end;
  slice[c].ingress_count := n + 1;
end;

procedure ingress_pop(c : column_t);
begin
  for i := 0 to SKID - 2 do
    slice[c].ingress[i] := slice[c].ingress[i + 1];
  end;
  undefine slice[c].ingress[SKID - 1];
  slice[c].ingress_count := slice[c].ingress_count - 1;
end;

procedure rx_remove(entry : 0..CREDITS - 1);
begin
  for i := 0 to CREDITS - 2 do
    if i >= entry then
      rx[i] := rx[i + 1];
    end;
  end;
  undefine rx[CREDITS - 1];
  rx_count := rx_count - 1;
end;

procedure status_pop();
begin
  for i := 0 to CREDITS - 2 do
    status[i] := status[i + 1];
  end;
  undefine status[CREDITS - 1];
  stat_count := stat_count - 1;
end;

procedure free_slot(c : column_t; s : slot_t);
begin
  undefine slice[c].slot[s];
  slice[c].slot[s].state := FREE;
end;

-- Reset

procedure reset_all();
begin
  for c : column_t do
    core[c].next_sb := 0;
    core[c].next_block := 0;
    for r : row_t do
      core[c].seam_sent[r] := false;
    end;
    undefine slice[c].ingress;
    slice[c].ingress_count := 0;
    for s : slot_t do
      free_slot(c, s);
    end;
    for n : sb_t do
      slice[c].strips[n] := 0;
      slice[c].writes[n] := 0;
    end;
    slice[c].report_sb := 0;
    slice[c].read_sb := 0;
    slice[c].ready_count := 0;
    slice[c].burst := 0;
    slice[c].rel_pending := false;
    undefine slice[c].rel_last;
  end;
  tx_beats := 0;
  undefine tx_row;
  credits := CREDITS;
  undefine rx;
  rx_count := 0;
  undefine status;
  stat_count := 0;
end;

function all_done() : boolean;
begin
  return forall c : column_t do
           core[c].next_sb = SUPERBLOCKS
         & slice[c].read_sb = SUPERBLOCKS
         & slice[c].ingress_count = 0
         endforall
       & tx_beats = 0 & rx_count = 0 & stat_count = 0;
end;

startstate "reset"
  reset_all();
end;

-- ==========================================================================
-- Cores
-- ==========================================================================

ruleset c : column_t do
  rule "core sends a pixel block"
    core[c].next_sb < SUPERBLOCKS
  & slice[c].ingress_count < SKID
  & (c = 0 | !RULE_FIVE | core[c].next_block != 0 | core[c].next_sb < 2
     | (core[c].next_sb - 2) % TILE_WIDTH != 0
     | core[c].seam_sent[(core[c].next_sb - 2) / TILE_WIDTH])
  ==>
    ingress_push(c, PIXEL, core[c].next_sb, core[c].next_block = 0,
                 core[c].next_block = BLOCKS - 1, core[c].next_sb / TILE_WIDTH);
    if core[c].next_block = BLOCKS - 1 then
      core[c].next_block := 0;
      core[c].next_sb := core[c].next_sb + 1;
    else
      core[c].next_block := core[c].next_block + 1;
    end;
  end;
end;

-- Rule 4 holds in every variant.
ruleset r : row_t do
  rule "core 1 sends the seam of a row"
    !core[1].seam_sent[r]
  & core[0].next_sb > right_edge_sb(r)
  & core[1].next_sb > left_edge_sb(r)
  & (!SEAM_ORDER | r = 0 | core[1].seam_sent[r - 1])
  & slice[1].ingress_count < SKID
  ==>
    ingress_push(1, SEAM, 0, false, false, r);
    core[1].seam_sent[r] := true;
  end;
end;

-- ==========================================================================
-- Ingress and gather
-- ==========================================================================

ruleset c : column_t do
  alias head : slice[c].ingress[0] do

  rule "ingress passes a pixel block to the gather buffer"
    slice[c].ingress_count > 0
  & head.kind = PIXEL
  & (!head.first | slice[c].slot[head.sb % 2].state = FREE)
  ==>
    alias slot : slice[c].slot[head.sb % 2] do
      if head.first then
        slot.state := OPEN;
        slot.sb := head.sb;
        slot.row := head.row;
        slot.need_left := c = 1 & head.sb % TILE_WIDTH = 0;
        slot.need_right := c = 0 & head.sb % TILE_WIDTH = TILE_WIDTH - 1;
        slot.last_taken := false;
        slot.right_issued := false;
        slot.right_done := false;
        slot.left_done := false;
      else
        assert slot.state = OPEN & slot.sb = head.sb "pixel block for a slot it does not own";
      end;
      slice[c].strips[head.sb] := slice[c].strips[head.sb] + 1;
      if head.last then
        slot.last_taken := true;
      end;
    end;
    ingress_pop(c);
  end;

  rule "ingress passes a seam block to the forwarder"
    slice[c].ingress_count > 0
  & head.kind = SEAM
  & tx_beats = 0
  ==>
    assert c = 1 "seam block on a core without a left neighbour";
    tx_beats := BEATS;
    tx_row := head.row;
    ingress_pop(c);
  end;

  end;
end;

-- A strip leaves when full or evicted, and the last block flushes the
-- rest, so any open strip may leave at any time.
ruleset c : column_t; n : sb_t do
  rule "gather buffer writes a strip"
    slice[c].strips[n] > 0
  ==>
    slice[c].strips[n] := slice[c].strips[n] - 1;
    slice[c].writes[n] := slice[c].writes[n] + 1;
  end;

  rule "merge writes a core word"
    slice[c].writes[n] > 0
  ==>
    assert slice[c].slot[n % 2].state != FREE & slice[c].slot[n % 2].sb = n
      "core write lands in a slot that its superblock does not own";
    assert slice[c].slot[n % 2].state = OPEN "core write lands in a slot already complete";
    slice[c].writes[n] := slice[c].writes[n] - 1;
  end;
end;

-- ==========================================================================
-- Seam link and receiver
-- ==========================================================================

rule "forwarder sends a seam beat"
  tx_beats > 0 & credits > 0
==>
  assert rx_count < CREDITS "seam beat arrives at a full receive FIFO";
  rx[rx_count].state := WAITING;
  rx[rx_count].row := tx_row;
  rx[rx_count].last := tx_beats = 1;
  undefine rx[rx_count].slot;
  rx_count := rx_count + 1;
  credits := credits - 1;
  tx_beats := tx_beats - 1;
  if tx_beats = 0 then
    undefine tx_row;
  end;
end;

-- Beats go to the merge in arrival order. The oldest waiting beat waits
-- until its slot is present and its core writes are all merged.
ruleset i : 0..CREDITS - 1 do
  rule "receiver passes a seam beat to the merge"
    i < rx_count
  & rx[i].state = WAITING
  & (i = 0 | rx[i - 1].state != WAITING)
  & right_target() != 2
  & core_done(0, right_target())
  ==>
    alias slot : slice[0].slot[right_target()] do
      assert slot.sb = right_edge_sb(rx[i].row) "seam beat given to the wrong superblock";
      rx[i].slot := right_target();
      rx[i].state := MERGING;
      if rx[i].last then
        slot.right_issued := true;
      end;
    end;
  end;

  rule "merge writes a seam word"
    i < rx_count & rx[i].state = MERGING
  ==>
    assert slice[0].slot[rx[i].slot].state != FREE
         & slice[0].slot[rx[i].slot].sb = right_edge_sb(rx[i].row)
      "seam write lands in a slot that its superblock does not own";
    assert slice[0].slot[rx[i].slot].state = OPEN "seam write lands in a slot already complete";
    rx[i].state := WRITTEN;
  end;
end;

-- Entries retire in order, so a completion is sent only once its beat and
-- every older beat are in the banks.
ruleset i : 0..CREDITS - 1 do
  rule "receiver retires a written beat"
    i < rx_count & rx[i].state = WRITTEN & (!RETIRE_ORDER | i = 0)
  ==>
    assert stat_count < CREDITS "status link holds more completions than credits";
    status[stat_count].row := rx[i].row;
    status[stat_count].last := rx[i].last;
    stat_count := stat_count + 1;
    if rx[i].last then
      slice[0].slot[rx[i].slot].right_done := true;
    end;
    rx_remove(i);
  end;
end;

rule "forwarder takes a completion"
  stat_count > 0
==>
  credits := credits + 1;
  if status[0].last then
    if left_target() = 2 then
      error "completion with no slot waiting for its left seam";
    else
      assert slice[1].slot[left_target()].sb = left_edge_sb(status[0].row)
        "completion marks the wrong slot";
      slice[1].slot[left_target()].left_done := true;
    end;
  end;
  status_pop();
end;

-- ==========================================================================
-- Scoreboard, sequencer and reader
-- ==========================================================================

ruleset c : column_t do
  rule "scoreboard reports the oldest complete slot"
    slice[c].report_sb < SUPERBLOCKS
  & slice[c].slot[slice[c].report_sb % 2].state = OPEN
  & slice[c].slot[slice[c].report_sb % 2].sb = slice[c].report_sb
  & complete(c, slice[c].report_sb % 2)
  ==>
    slice[c].slot[slice[c].report_sb % 2].state := READY;
    slice[c].ready_count := slice[c].ready_count + 1;
    slice[c].report_sb := slice[c].report_sb + 1;
  end;

  rule "sequencer grants a line burst"
    slice[c].ready_count > 0 & !slice[c].rel_pending
  ==>
    slice[c].rel_pending := true;
    slice[c].rel_last := slice[c].burst = BURSTS - 1;
    if slice[c].burst = BURSTS - 1 then
      slice[c].burst := 0;
      slice[c].ready_count := slice[c].ready_count - 1;
    else
      slice[c].burst := slice[c].burst + 1;
    end;
  end;

  rule "reader reads a line burst"
    slice[c].rel_pending
  ==>
    alias slot : slice[c].slot[slice[c].read_sb % 2] do
      assert slice[c].read_sb < SUPERBLOCKS & slot.state = READY "release request with no released slot";
      assert slot.sb = slice[c].read_sb "superblock released out of decode order";
      assert slice[c].strips[slot.sb] = 0 & slice[c].writes[slot.sb] = 0
        "reader reads a slot with core writes in flight";
      assert forall i : 0..CREDITS - 1 do
               i >= rx_count | rx[i].state != MERGING | rx[i].slot != slice[c].read_sb % 2 | c != 0
             endforall "reader reads a slot with seam writes in flight";
      if slice[c].rel_last then
        free_slot(c, slice[c].read_sb % 2);
        slice[c].read_sb := slice[c].read_sb + 1;
      end;
    end;
    slice[c].rel_pending := false;
    undefine slice[c].rel_last;
  end;
end;

rule "next run"
  all_done()
==>
  reset_all();
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "credits, receive entries and completions add up"
  credits + rx_count + stat_count = CREDITS;

invariant "a released slot has every write merged"
  forall c : column_t do
    forall s : slot_t do
      slice[c].slot[s].state = READY ->
        (slice[c].slot[s].last_taken
       & slice[c].strips[slice[c].slot[s].sb] = 0
       & slice[c].writes[slice[c].slot[s].sb] = 0
       & (!slice[c].slot[s].need_right | slice[c].slot[s].right_done)
       & (!slice[c].slot[s].need_left | slice[c].slot[s].left_done))
    endforall
  endforall;

liveness "every run ends with every superblock read out"
  all_done();

-- Situations that the run must reach
cover "receive FIFO full"
  rx_count = CREDITS;

cover "pixel block waits for its slot"
  exists c : column_t do
    slice[c].ingress_count > 0
  & slice[c].ingress[0].kind = PIXEL
  & slice[c].ingress[0].first
  & slice[c].slot[slice[c].ingress[0].sb % 2].state != FREE
  endexists;

cover "seam beat waits for its superblock"
  rx_count > 0 & rx[0].state = WAITING & (right_target() = 2 | !core_done(0, right_target()));

cover "younger slot complete before the older one is reported"
  exists c : column_t do
    slice[c].report_sb + 1 < SUPERBLOCKS
  & slice[c].slot[(slice[c].report_sb + 1) % 2].state = OPEN
  & slice[c].slot[(slice[c].report_sb + 1) % 2].sb = slice[c].report_sb + 1
  & complete(c, (slice[c].report_sb + 1) % 2)
  & slice[c].slot[slice[c].report_sb % 2].state = OPEN
  & !complete(c, slice[c].report_sb % 2)
  endexists;

-- Only a tile one superblock wide has two left-edge superblocks in the slots.
cover "both slots wait for a left seam"
  TILE_WIDTH != 1
| (slice[1].slot[0].state = OPEN & slice[1].slot[0].need_left & !slice[1].slot[0].left_done
   & slice[1].slot[1].state = OPEN & slice[1].slot[1].need_left & !slice[1].slot[1].left_done);

cover "seam beats written out of order"
  rx_count = 2 & rx[0].state = MERGING & rx[1].state = WRITTEN;
