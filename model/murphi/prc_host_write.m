-- ============================================================================
-- prc_host_write.m
-- Host writes against the page phases, cycle by cycle
-- ============================================================================

const
  LINES          : 2;
  HALVES         : 2;
  BEATS          : 4;
  PAGES          : 2;
  PASSES         : 2;
  RESTART_LIMIT  : 2;
  WRITE_BUDGET   : 3;
  SELECT_CYCLES  : 2;
  MAX_PAGE_AGE   : 2;
  CHECK_LIVENESS : 0;

  -- fault injection, 0 in the checked model
  FAULT_NO_DRAIN       : 1;
  FAULT_DIRTY_AT_CHECK : 2;
  FAULT_NO_PAGE_NUMBER : 3;
  FAULT_HOLD_UNFILLED  : 4;
  FAULT_NO_EARLY_MASK  : 5;
  FAULT_LATE_READ_MARK : 6;
  FAULT                : 0;

type
  LineIndex : 0..LINES-1;
  HalfIndex : 0..HALVES-1;
  PassIndex : 0..PASSES-1;
  PageIndex : 0..PAGES-1;

  -- page number plus one as the channel means it, 0 is a page from before the run
  Target    : 0..PAGES;
  Sequence  : 0..3;
  WriteId   : 1..WRITE_BUDGET;
  ReadStep  : 0..PASSES*LINES;

  -- versions 0..PAGES-1 are ingress data of that page, the rest are host writes
  Version   : 0..PAGES+WRITE_BUDGET-1;
  LineData  : array [HalfIndex] of Version;

  Enable    : enum { LOW_HALF, HIGH_HALF, BOTH_HALVES };
  Phase     : enum { EMPTY, FILL, SCORE, SELECT, DRAIN, RESCORE, CLOSED, ENCODE, FINISHED };

  HostWrite : record
    id           : WriteId;
    page         : Sequence;
    target       : Target;
    line         : LineIndex;
    enable       : Enable;
    merged       : boolean;
    age          : 0..3;
    excused      : boolean;
    must_merge   : boolean;
  end;

  Stage : record
    valid : boolean;
    write : HostWrite;
  end;

var
  -- page control
  page_count      : Sequence;
  pages_opened    : 0..PAGES;
  phase           : Phase;
  window_open     : boolean;
  restarts        : 0..RESTART_LIMIT;
  read_step       : ReadStep;
  select_left     : 0..SELECT_CYCLES;

  -- ingress
  beats_taken     : 0..BEATS;
  holding_valid   : boolean;
  holding_beat    : 0..BEATS-1;

  -- page buffer and line state
  content         : array [LineIndex] of LineData;
  filled          : array [LineIndex] of boolean;
  read_seen       : array [LineIndex] of boolean;
  dirty           : array [LineIndex] of boolean;
  sweep           : array [LineIndex] of boolean;
  forced_raw      : array [LineIndex] of boolean;
  cost            : array [LineIndex] of array [PassIndex] of LineData;

  -- early-write table, one entry
  early_valid     : boolean;
  early_line      : LineIndex;
  early_mask      : array [HalfIndex] of boolean;

  -- host-write pipeline
  port_stage      : Stage;
  check_stage     : Stage;
  write_stage     : Stage;
  ack_valid       : boolean;
  ack_write       : HostWrite;

  -- encoder and egress
  encoded         : array [PageIndex] of 0..LINES;
  trailer_pending : boolean;

  -- channel
  writes_issued   : 0..WRITE_BUDGET;
  acks_seen       : 0..WRITE_BUDGET;
  expected        : array [PageIndex] of array [LineIndex] of LineData;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function Covers(enable : Enable; half : HalfIndex) : boolean;
begin
  return enable = BOTH_HALVES
       | (enable = LOW_HALF & half = 0)
       | (enable = HIGH_HALF & half = 1);
end;

function OpenSequence() : Sequence;
begin
  return (page_count + 3) % 4;
end;

-- classification in P
function WaitsForPage(write : HostWrite) : boolean;
begin
  if FAULT = FAULT_NO_PAGE_NUMBER then
    return !window_open;
  end;
  return write.page = page_count;
end;

function Mergeable(write : HostWrite) : boolean;
begin
  if FAULT = FAULT_NO_PAGE_NUMBER then
    return window_open;
  end;
  return window_open & write.page = OpenSequence();
end;

-- commit stage
function EntryFree(line : LineIndex) : boolean;
begin
  return !early_valid | early_line = line;
end;

function CanCommit() : boolean;
begin
  if filled[write_stage.write.line] then
    return true;
  end;
  if FAULT = FAULT_HOLD_UNFILLED then
    return false;
  end;
  return EntryFree(write_stage.write.line);
end;

function TableFull() : boolean;
begin
  return write_stage.valid & write_stage.write.merged
       & !filled[write_stage.write.line]
       & !EntryFree(write_stage.write.line);
end;

function WriteLeaves() : boolean;
begin
  return write_stage.valid & (!write_stage.write.merged | CanCommit());
end;

function CheckLeaves() : boolean;
begin
  return check_stage.valid & (!write_stage.valid | WriteLeaves());
end;

function PortWaits() : boolean;
begin
  return port_stage.valid & WaitsForPage(port_stage.write);
end;

function PortLeaves() : boolean;
begin
  return port_stage.valid & !PortWaits()
       & (!check_stage.valid | CheckLeaves());
end;

function MergedCommit() : boolean;
begin
  return WriteLeaves() & write_stage.write.merged;
end;

-- ready outputs
function HostReady() : boolean;
begin
  if phase = DRAIN then
    return false;
  end;
  return !port_stage.valid | PortLeaves();
end;

function HoldingWrites() : boolean;
begin
  return holding_valid & !MergedCommit();
end;

function IngressReady() : boolean;
begin
  return (!holding_valid | HoldingWrites())
       & ((phase = FILL & beats_taken < BEATS)
          | (phase = EMPTY & pages_opened < PAGES));
end;

function EgressActive() : boolean;
begin
  return phase = ENCODE | trailer_pending;
end;

function InFlightMerged() : boolean;
begin
  return (write_stage.valid & write_stage.write.merged)
       | (check_stage.valid & check_stage.write.merged)
       | (port_stage.valid & Mergeable(port_stage.write));
end;

function Drained() : boolean;
begin
  return !write_stage.valid & !check_stage.valid
       & !(port_stage.valid & Mergeable(port_stage.write));
end;

function AnyDirty() : boolean;
begin
  return exists line : LineIndex do dirty[line] end;
end;

-- next (pass, line) item of the rescore sweep at or after step
function SweepItem(step : ReadStep) : ReadStep;
var
  item : ReadStep;
begin
  item := step;
  while item < PASSES*LINES & !sweep[item % LINES] do
    item := item + 1;
  end;
  return item;
end;

function Done() : boolean;
begin
  return phase = FINISHED & !trailer_pending
       & !port_stage.valid & !check_stage.valid & !write_stage.valid
       & !ack_valid;
end;

procedure ClearStage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.write;
end;

procedure Initialize();
begin
  page_count := 0;
  pages_opened := 0;
  phase := EMPTY;
  window_open := false;
  undefine restarts;
  undefine read_step;
  undefine select_left;

  beats_taken := 0;
  holding_valid := false;
  undefine holding_beat;

  undefine content;
  undefine filled;
  undefine read_seen;
  undefine dirty;
  undefine sweep;
  undefine forced_raw;
  undefine cost;

  early_valid := false;
  undefine early_line;
  undefine early_mask;

  ClearStage(port_stage);
  ClearStage(check_stage);
  ClearStage(write_stage);
  ack_valid := false;
  undefine ack_write;

  for page : PageIndex do
    encoded[page] := 0;
    for line : LineIndex do
      for half : HalfIndex do
        expected[page][line][half] := page;
      end;
    end;
  end;
  trailer_pending := false;

  writes_issued := 0;
  acks_seen := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

startstate "reset"
  Initialize();
end;

ruleset ingress_valid : boolean;
        egress_ready  : boolean;
        host_valid    : boolean;
        host_target   : Target;
        host_line     : LineIndex;
        host_enable   : Enable do
rule "clock edge"
  (ingress_valid -> IngressReady())
  & (egress_ready -> EgressActive())
  & (host_valid -> (HostReady() & writes_issued < WRITE_BUDGET
                    & host_target <= pages_opened + 1
                    & host_target + MAX_PAGE_AGE >= pages_opened))
  & (!host_valid -> (host_target = 0 & host_line = 0 & host_enable = LOW_HALF))
==>
var
  port_waits     : boolean;
  port_leaves    : boolean;
  check_leaves   : boolean;
  write_leaves   : boolean;
  merged_commit  : boolean;
  holding_writes : boolean;
  table_full     : boolean;
  drained        : boolean;
  read_valid     : boolean;
  read_line      : LineIndex;
  read_pass      : PassIndex;
  next_step      : ReadStep;
  window_before  : boolean;
  phase_before   : Phase;
  port_merged    : boolean;
  select_end     : boolean;
  page           : PageIndex;
  line           : LineIndex;
  half           : HalfIndex;
begin
  -- values before the edge
  port_waits := PortWaits();
  port_leaves := PortLeaves();
  check_leaves := CheckLeaves();
  write_leaves := WriteLeaves();
  merged_commit := MergedCommit();
  holding_writes := HoldingWrites();
  table_full := TableFull();
  drained := Drained();
  window_before := window_open;
  phase_before := phase;
  port_merged := port_stage.valid & Mergeable(port_stage.write);
  select_end := phase = SELECT & select_left = 1;

  -- scoring read issued at this edge
  read_valid := false;
  undefine read_line;
  undefine read_pass;
  undefine next_step;
  if phase = SCORE then
    read_valid := true;
    read_line := read_step % LINES;
    read_pass := read_step / LINES;
    next_step := read_step + 1;
  elsif phase = RESCORE then
    next_step := SweepItem(read_step);
    assert next_step < PASSES*LINES "rescore sweep without a line";
    read_valid := true;
    read_line := next_step % LINES;
    read_pass := next_step / LINES;
    next_step := SweepItem(next_step + 1);
  end;

  -- channel samples the acknowledge
  if ack_valid then
    if acks_seen = writes_issued then
      error "acknowledge without an outstanding write";
    end;
    assert ack_write.id = acks_seen + 1 "acknowledge out of order or repeated";
    acks_seen := acks_seen + 1;
    if ack_write.must_merge then
      assert ack_write.merged "write accepted before the SELECT end was not merged";
    end;
    if ack_write.merged then
      assert ack_write.target > 0 "merged write to a page outside the run";
      page := ack_write.target - 1;
      assert encoded[page] <= ack_write.line "merged acknowledge after the line was encoded";
      cover ack_write.target = 2 & ack_write.excused "write held for page 1 merged";
      for half : HalfIndex do
        if Covers(ack_write.enable, half) then
          expected[page][ack_write.line][half] := PAGES + ack_write.id - 1;
        end;
      end;
    end;
    cover !ack_write.merged & ack_write.target > 0 "write to a page of the run not merged";
    ack_valid := false;
    undefine ack_write;
  end;

  -- contention that excuses a late acknowledge
  if port_waits then
    port_stage.write.excused := true;
  end;
  if table_full then
    write_stage.write.excused := true;
    if check_stage.valid then
      check_stage.write.excused := true;
    end;
    if port_stage.valid then
      port_stage.write.excused := true;
    end;
  end;

  -- scoring reads return the data before the edge
  if read_valid then
    cost[read_line][read_pass] := content[read_line];
  end;

  -- encoder reads one line a cycle under egress backpressure
  if phase = ENCODE & egress_ready then
    page := pages_opened - 1;
    line := encoded[page];
    assert content[line] = expected[page][line] "encoded line differs from the acknowledged content";
    for pass : PassIndex do
      assert forced_raw[line] | cost[line][pass] = content[line] "line scored on old data is not forced raw";
    end;
    encoded[page] := encoded[page] + 1;
  end;

  -- end of a SELECT run, decision after the drain
  if (phase = DRAIN & drained)
     | (FAULT = FAULT_NO_DRAIN & phase = SELECT & select_left = 1) then
    if !AnyDirty() | restarts = RESTART_LIMIT then
      if FAULT != FAULT_NO_DRAIN then
        assert !InFlightMerged() "window closed with a merged write in flight";
      end;
      for line : LineIndex do
        forced_raw[line] := dirty[line];
      end;
      window_open := false;
      phase := CLOSED;
      undefine restarts;
      undefine select_left;
    else
      restarts := restarts + 1;
      for line : LineIndex do
        sweep[line] := dirty[line];
        if dirty[line] then
          dirty[line] := false;
          read_seen[line] := false;
        end;
      end;
      phase := RESCORE;
      read_step := 0;
      undefine select_left;
    end;
  elsif phase = SELECT then
    select_left := select_left - 1;
    if select_left = 0 then
      phase := DRAIN;
    end;
  end;

  -- commit edge
  if write_leaves then
    if !write_stage.write.excused then
      assert write_stage.write.age = 2 "acknowledge later than three cycles";
    end;
    if merged_commit then
      line := write_stage.write.line;
      assert window_before "merged write committed after the window closed";
      assert write_stage.write.target = pages_opened "merged write landed in another page";
      if FAULT != FAULT_DIRTY_AT_CHECK
         & (read_seen[line]
            | (FAULT != FAULT_LATE_READ_MARK & read_valid & read_line = line)) then
        dirty[line] := true;
      end;
      cover read_valid & read_line = line "commit at the edge of a read of its line";
      cover phase_before = DRAIN "commit during the drain";
      for half : HalfIndex do
        if Covers(write_stage.write.enable, half) then
          content[line][half] := PAGES + write_stage.write.id - 1;
        end;
      end;
      if !filled[line] then
        cover early_valid "second write into the early-write entry";
        if early_valid then
          for half : HalfIndex do
            early_mask[half] := early_mask[half] | Covers(write_stage.write.enable, half);
          end;
        else
          early_valid := true;
          early_line := line;
          for half : HalfIndex do
            early_mask[half] := Covers(write_stage.write.enable, half);
          end;
        end;
      end;
    end;
    ack_valid := true;
    ack_write := write_stage.write;
  end;

  -- read marks after the commit check, which already saw this edge's read
  if read_valid then
    read_seen[read_line] := true;
    if next_step = PASSES*LINES then
      phase := SELECT;
      select_left := SELECT_CYCLES;
      undefine read_step;
      undefine sweep;
    else
      read_step := next_step;
    end;
  end;

  -- pipeline ages
  if port_stage.valid & port_stage.write.age < 3 then
    port_stage.write.age := port_stage.write.age + 1;
  end;
  if check_stage.valid & check_stage.write.age < 3 then
    check_stage.write.age := check_stage.write.age + 1;
  end;
  if write_stage.valid & write_stage.write.age < 3 then
    write_stage.write.age := write_stage.write.age + 1;
  end;

  -- pipeline advance, W then C then P
  if write_leaves then
    ClearStage(write_stage);
  end;
  if check_leaves then
    write_stage := check_stage;
    ClearStage(check_stage);
  end;
  if port_leaves then
    check_stage := port_stage;
    check_stage.write.merged := port_merged;
    line := port_stage.write.line;
    if FAULT = FAULT_DIRTY_AT_CHECK & check_stage.write.merged
       & (read_seen[line] | (read_valid & read_line = line)) then
      dirty[line] := true;
    end;
    ClearStage(port_stage);
  end;

  -- host port
  if host_valid then
    cover select_end "write accepted at the SELECT end";
    writes_issued := writes_issued + 1;
    port_stage.valid := true;
    port_stage.write.id := writes_issued;
    port_stage.write.page := (host_target + 3) % 4;
    port_stage.write.target := host_target;
    port_stage.write.line := host_line;
    port_stage.write.enable := host_enable;
    undefine port_stage.write.merged;
    port_stage.write.age := 0;
    port_stage.write.excused := false;
    port_stage.write.must_merge := window_before & phase_before != DRAIN & host_target = pages_opened;
  end;

  -- ingress holding register writes the page buffer unless a commit takes the ports
  if holding_writes then
    if phase_before != FILL then
      error "ingress beat written outside FILL";
    end;
    page := pages_opened - 1;
    line := holding_beat / HALVES;
    half := holding_beat % HALVES;
    cover early_valid & early_line = line & early_mask[half] "ingress keeps host bytes";
    if FAULT = FAULT_NO_EARLY_MASK
       | !(early_valid & early_line = line & early_mask[half]) then
      content[line][half] := page;
    end;
    if half = HALVES - 1 then
      filled[line] := true;
      if early_valid & early_line = line then
        early_valid := false;
        undefine early_line;
        undefine early_mask;
      end;
    end;
    if holding_beat = BEATS - 1 then
      phase := SCORE;
      read_step := 0;
    end;
    holding_valid := false;
    undefine holding_beat;
  end;

  -- ingress accept, the first beat opens the page
  if ingress_valid then
    if phase = EMPTY then
      page_count := (page_count + 1) % 4;
      pages_opened := pages_opened + 1;
      window_open := true;
      phase := FILL;
      restarts := 0;
      beats_taken := 0;
      for line : LineIndex do
        filled[line] := false;
        read_seen[line] := false;
        dirty[line] := false;
      end;
    end;
    holding_valid := true;
    holding_beat := beats_taken;
    beats_taken := beats_taken + 1;
  end;

  -- trailer beat, then the encoder of the next page may start
  if trailer_pending & egress_ready & phase != ENCODE then
    trailer_pending := false;
  end;
  if phase = ENCODE & encoded[pages_opened - 1] = LINES then
    trailer_pending := true;
    page := pages_opened - 1;
    undefine expected[page];
    undefine cost;
    undefine forced_raw;
    undefine filled;
    undefine read_seen;
    undefine dirty;
    beats_taken := 0;
    if pages_opened = PAGES then
      phase := FINISHED;
    else
      phase := EMPTY;
    end;
  elsif phase_before = CLOSED & !trailer_pending then
    phase := ENCODE;
  end;
end;
end;

rule "session ends"
  Done()
==>
  assert acks_seen = writes_issued "write without an acknowledge";
  Initialize();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "restart count within the limit"
  phase = EMPTY | phase = CLOSED | phase = ENCODE | phase = FINISHED
  | restarts <= RESTART_LIMIT;

invariant "merged write only in the open window"
  !(write_stage.valid & write_stage.write.merged)
  | FAULT = FAULT_NO_DRAIN | FAULT = FAULT_NO_PAGE_NUMBER
  | (window_open & write_stage.write.target = pages_opened);

liveness "every session can finish"
  CHECK_LIVENESS = 0 | Done();

cover "write waits for the next page"
  PortWaits();

cover "write waits for an early-write entry"
  TableFull();

cover "second restart"
  phase = RESCORE & restarts = RESTART_LIMIT;

-- forcing a line raw takes one write per restart and one more
cover "line forced raw"
  WRITE_BUDGET <= RESTART_LIMIT
  | phase = ENCODE & (exists line : LineIndex do forced_raw[line] end);

cover "SELECT after a restart"
  phase = SELECT & restarts = 1;
