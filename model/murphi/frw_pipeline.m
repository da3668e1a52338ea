-- ==========================================================================
-- frw_pipeline.m  Cycle model of one bank's merge and reader
-- ==========================================================================

-- One rule firing is one clock cycle. A word is cut down to two samples of
-- one bit, enough to tell a masked write from a plain one and to see a lost
-- or stale sample.

const
  WORDS       : 2;       -- addresses of the bank in the model
  READER_RUN  : 4;       -- most reader cycles in a row on one bank
  BYPASS      : true;    -- read-back bypass from the write-back register

  FULL        : 3;       -- mask of a plain write

type
  addr_t   : 0..WORDS - 1;
  word_t   : 0..3;       -- bit 0 sample 0, bit 1 sample 1
  mask_t   : 1..3;
  run_t    : 0..READER_RUN;

  request : record
    valid    : boolean;
    addr     : addr_t;
    mask     : mask_t;
    data     : word_t;
    readback : word_t;   -- SRAM word captured for a masked write
    expected : word_t;   -- reference word after this write
  end;

var
  sram       : array [addr_t] of word_t;
  reference  : array [addr_t] of word_t;
  input      : request;  -- accepted from the gather buffer or seam receiver
  readback   : request;  -- SRAM read clocked, word captured
  writeback  : request;  -- merged word waiting for a free bank cycle
  reader_run : run_t;

function merge(old : word_t; data : word_t; mask : mask_t) : word_t;
var low, high : 0..1;
begin
  low := old % 2;
  high := old / 2;
  if mask % 2 = 1 then
    low := data % 2;
  end;
  if mask / 2 = 1 then
    high := data / 2;
  end;
  return low + 2 * high;
end;

function pending(a : addr_t) : boolean;
begin
  return (input.valid & input.addr = a)
       | (readback.valid & readback.addr = a)
       | (writeback.valid & writeback.addr = a);
end;

procedure empty_stage(var r : request);
begin
  undefine r;
  r.valid := false;
end;

startstate "reset"
  for a : addr_t do
    sram[a] := 0;
    reference[a] := 0;
  end;
  empty_stage(input);
  empty_stage(readback);
  empty_stage(writeback);
  reader_run := 0;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

-- Inputs of the cycle: whether the reader takes the bank, which word it
-- reads, and the request offered to the merge (offer false: none).
ruleset reader : boolean; read_addr : addr_t;
        offer : boolean; addr : addr_t; mask : mask_t; data : word_t do
  rule "clock"
    (!reader | reader_run < READER_RUN)
  & (reader | read_addr = 0)
  & (offer | (addr = 0 & mask = FULL & data = 0))
  & (mask % 2 = 1 | data % 2 = 0) & (mask / 2 = 1 | data / 2 = 0)
  & (!reader | !pending(read_addr))
  ==>
  var
    write_now    : boolean;
    read_now     : boolean;
    move_merge   : boolean;
    move_input   : boolean;
    accept       : boolean;
    next_merge   : request;
    next_input   : request;
    next_write   : request;
    returned     : word_t;
    old          : word_t;
  begin
    -- Bank port: reader, then write-back, then read-back of a masked write
    write_now := writeback.valid & !reader;
    move_merge := readback.valid & (!writeback.valid | write_now);
    move_input := input.valid
                & (!readback.valid | move_merge)
                & (input.mask = FULL | (!reader & !write_now));
    read_now := move_input & input.mask != FULL;
    accept := offer & (!input.valid | move_input);

    assert !(reader & (write_now | read_now)) "merge uses a reader cycle";
    assert !(write_now & read_now) "two merge accesses in one cycle";

    -- Reader
    if reader then
      returned := sram[read_addr];
      assert returned = reference[read_addr] "reader returns a stale word";
      reader_run := reader_run + 1;
    else
      reader_run := 0;
    end;

    -- Merge into the write-back register
    next_write := writeback;
    if move_merge then
      old := readback.readback;
      if BYPASS & writeback.valid & writeback.addr = readback.addr then
        old := writeback.data;
      end;
      next_write := readback;
      next_write.data := merge(old, readback.data, readback.mask);
      undefine next_write.readback;
    elsif write_now then
      empty_stage(next_write);
    end;

    -- Read-back stage
    next_merge := readback;
    if move_input then
      next_merge := input;
      if read_now then
        next_merge.readback := sram[input.addr];
      else
        next_merge.readback := 0;
      end;
    elsif move_merge then
      empty_stage(next_merge);
    end;

    -- Input register, with the reference written in acceptance order
    next_input := input;
    if accept then
      next_input.valid := true;
      next_input.addr := addr;
      next_input.mask := mask;
      next_input.data := data;
      undefine next_input.readback;
      reference[addr] := merge(reference[addr], data, mask);
      next_input.expected := reference[addr];
    elsif move_input then
      empty_stage(next_input);
    end;

    -- SRAM write
    if write_now then
      assert writeback.data = writeback.expected "merged word differs from the last value written";
      sram[writeback.addr] := writeback.data;
    end;

    writeback := next_write;
    readback := next_merge;
    input := next_input;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a word with no write in flight holds its last value"
  forall a : addr_t do
    pending(a) | sram[a] = reference[a]
  endforall;

liveness "every accepted write reaches the bank"
  !input.valid & !readback.valid & !writeback.valid;

-- Situations that the run must reach
cover "read-back and write-back hold the same word"
  readback.valid & writeback.valid & readback.addr = writeback.addr & readback.mask != FULL;

cover "every stage holds the same word"
  input.valid & readback.valid & writeback.valid
& input.addr = readback.addr & readback.addr = writeback.addr;

cover "write-back waits through the longest reader run"
  writeback.valid & reader_run = READER_RUN;

cover "plain write behind a masked write to the same word"
  input.valid & input.mask = FULL & readback.valid & readback.mask != FULL & input.addr = readback.addr;
