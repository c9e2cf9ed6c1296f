-- =============================================================================
-- rrs_messages.m        Row-swap protocol at message level
-- =============================================================================

-- One bank of three rows, one swap or unswap in flight, a 1-way RIT of four
-- sets shared with two entries of other banks. A half row is one value that
-- holds its owner row and a write version.

const
  ROWS        : 3;
  C0_DEPTH    : 2;
  HAZARD_DEPTH: 2;
  SETS        : 4;

  -- 0 is the design; 1 starts a segment without checking the window;
  -- 2 lets an ACT to a locked row pass C0
  MUTANT      : 0;

type
  Row       : 0..ROWS-1;
  Half      : 0..1;
  Value     : 0..2*ROWS-1;
  Seq       : 0..1;
  SetIndex  : 0..SETS-1;
  Cmd       : enum { ACT, RD, WR, PRE, REF };
  Owner     : enum { SCHED, ENGINE };
  Way       : enum { FREE, ROW0, ROW1, ROW2, OTHER1, OTHER2 };
  Phase     : enum { IDLE, DRAW, CLAIM, SEGWAIT, SEG, COMMIT };
  Operation : enum { SWAP, UNSWAP };
  Step      : enum { S_ACT, S_RD, S_DATA, S_WR, S_PRE };

  -- row: ACT target, or the logical row the scheduler has open (RD, WR)
  Request : record
    cmd  : Cmd;
    row  : Row;
    phys : Row;
    seq  : Seq;
  end;

var
  -- scheduler view and data reference
  view_open   : boolean;
  view_row    : Row;
  expect      : array [Row] of boolean;
  send_seq    : Seq;

  -- request path
  c0          : array [0..C0_DEPTH-1] of Request;
  c0_count    : 0..C0_DEPTH;
  flight      : array [0..HAZARD_DEPTH-1] of Request;
  flight_count: 0..HAZARD_DEPTH;
  bank_row    : Row;
  issue_seq   : Seq;

  -- DRAM bank
  dram        : array [Row] of array [Half] of Value;
  bank_open   : boolean;
  open_row    : Row;
  open_owner  : Owner;

  -- RIT
  way         : array [SetIndex] of Way;
  partner     : array [Row] of Row;
  entry_epoch : array [Row] of boolean;
  epoch       : boolean;
  ref_seen    : boolean;

  -- tracker swap request queue (one entry)
  request_valid : boolean;
  request_row   : Row;

  -- swap sequencer
  phase       : Phase;
  operation   : Operation;
  row_a       : Row;
  row_p       : Row;
  reserve_a   : SetIndex;
  reserve_p   : SetIndex;
  locked      : boolean;
  segment     : 1..6;
  step        : Step;
  segment_run : boolean;
  wait_expired: boolean;
  buffer      : array [Half] of Value;
  read_valid  : boolean;
  read_value  : Value;

-- -----------------------------------------------------------------------------
-- RIT helpers
-- -----------------------------------------------------------------------------

function row_way(r: Row): Way;
begin
  if r = 0 then return ROW0; elsif r = 1 then return ROW1; else return ROW2; endif;
end;

-- candidate sets: hash A gives sets 0 and 1, hash B sets 2 and 3
function candidate(w: Way; b: Half): SetIndex;
begin
  switch w
    case ROW0:   if b = 0 then return 0; else return 2; endif;
    case ROW1:   if b = 0 then return 0; else return 3; endif;
    case ROW2:   if b = 0 then return 1; else return 2; endif;
    case OTHER1: if b = 0 then return 0; else return 1; endif;
    else         if b = 0 then return 2; else return 3; endif;
  endswitch;
end;

function mapped(r: Row): boolean;
begin
  return !isundefined(partner[r]);
end;

function translate(r: Row): Row;
begin
  if mapped(r) then return partner[r]; else return r; endif;
end;

function free_set(w: Way; skip: SetIndex; use_skip: boolean): SetIndex;
begin
  for b: Half do
    if way[candidate(w, b)] = FREE & !(use_skip & candidate(w, b) = skip) then
      return candidate(w, b);
    endif;
  endfor;
  return SETS-1;
end;

function has_free(w: Way; skip: SetIndex; use_skip: boolean): boolean;
begin
  for b: Half do
    if way[candidate(w, b)] = FREE & !(use_skip & candidate(w, b) = skip) then
      return true;
    endif;
  endfor;
  return false;
end;

function pair_fits(a: Way; p: Way): boolean;
begin
  return has_free(a, 0, false) & has_free(p, free_set(a, 0, false), true);
end;

-- reserve a way for each entry, moving at most one resident
function reserve(a: Row; p: Row): boolean;
var other: SetIndex;
    resident: Way;
    found: boolean;
begin
  found := pair_fits(row_way(a), row_way(p));
  for s: SetIndex do
    if !found & way[s] != FREE then
      resident := way[s];
      if candidate(resident, 0) = s then other := candidate(resident, 1);
      else other := candidate(resident, 0); endif;
      if way[other] = FREE then
        way[other] := resident;
        way[s] := FREE;
        found := pair_fits(row_way(a), row_way(p));
        if !found then
          way[s] := resident;
          way[other] := FREE;
        endif;
      endif;
    endif;
  endfor;
  if found then
    reserve_a := free_set(row_way(a), 0, false);
    reserve_p := free_set(row_way(p), reserve_a, true);
  endif;
  return found;
end;

function set_of(r: Row): SetIndex;
begin
  for s: SetIndex do
    if way[s] = row_way(r) then return s; endif;
  endfor;
  error "mapped row without a RIT entry";
  return 0;
end;

-- -----------------------------------------------------------------------------
-- Request path helpers
-- -----------------------------------------------------------------------------

function act_in_flight(r: Row): boolean;
begin
  for i: 0..HAZARD_DEPTH-1 do
    if i < flight_count then
      if flight[i].cmd = ACT & flight[i].row = r then return true; endif;
    endif;
  endfor;
  return false;
end;

function outstanding(): 0..2*HAZARD_DEPTH;
begin
  return flight_count;
end;

function value_of(r: Row; h: Half): Value;
begin
  if expect[r] then return 2*r + 1; else return 2*r; endif;
end;

function is_locked(r: Row): boolean;
begin
  return locked & (r = row_a | r = row_p);
end;

-- C0 holds (a) segment, (b) locked row, (c) starved segment, (d) full window
function c0_held(): boolean;
var head: Request;
begin
  head := c0[0];
  if segment_run then return true; endif;
  if head.cmd = ACT & is_locked(head.row) & MUTANT != 2 then return true; endif;
  if head.cmd = ACT & wait_expired then return true; endif;
  if outstanding() >= HAZARD_DEPTH then return true; endif;
  return false;
end;

procedure pop_c0();
begin
  c0[0] := c0[1];
  undefine c0[1];
  c0_count := c0_count - 1;
end;

procedure pop_flight();
begin
  flight[0] := flight[1];
  undefine flight[1];
  flight_count := flight_count - 1;
end;

procedure send(cmd: Cmd; r: Row; h: Half);
begin
  c0[c0_count].cmd := cmd;
  c0[c0_count].seq := send_seq;
  if cmd = ACT | cmd = RD | cmd = WR then c0[c0_count].row := r; endif;
  c0_count := c0_count + 1;
  send_seq := (send_seq + 1) % 2;
end;

procedure finish_operation();
begin
  phase := IDLE;
  locked := false;
  undefine row_a;
  undefine row_p;
  undefine operation;
  undefine reserve_a;
  undefine reserve_p;
  undefine buffer;
  undefine step;
  segment := 1;
end;

-- -----------------------------------------------------------------------------
-- Scheduler
-- -----------------------------------------------------------------------------

ruleset r: Row do
  rule "scheduler ACT"
    c0_count < C0_DEPTH & !view_open
  ==>
  begin
    send(ACT, r, 0);
    view_open := true;
    view_row := r;
  end;
end;

rule "scheduler RD"
  c0_count < C0_DEPTH & view_open
==>
begin
  send(RD, view_row, 0);
end;

rule "scheduler WR"
  c0_count < C0_DEPTH & view_open
==>
begin
  send(WR, view_row, 0);
end;

rule "scheduler PRE"
  c0_count < C0_DEPTH & view_open
==>
begin
  send(PRE, 0, 0);
  view_open := false;
  undefine view_row;
end;

rule "scheduler REF"
  c0_count < C0_DEPTH & !view_open
==>
begin
  send(REF, 0, 0);
end;

-- -----------------------------------------------------------------------------
-- C0 to the window: translation and bank table
-- -----------------------------------------------------------------------------

rule "C0 advance"
  c0_count > 0 & flight_count < HAZARD_DEPTH & !c0_held()
==>
var head: Request;
begin
  head := c0[0];
  if MUTANT = 0 then
    assert !(head.cmd = ACT & is_locked(head.row)) "ACT to a locked row passed C0";
  endif;
  if head.cmd = ACT then
    head.phys := translate(head.row);
    bank_row := head.phys;
  elsif head.cmd != REF then
    head.phys := bank_row;
  endif;

  flight[flight_count] := head;
  flight_count := flight_count + 1;
  pop_c0();
end;

-- -----------------------------------------------------------------------------
-- Slot 0 issue and DRAM checks
-- -----------------------------------------------------------------------------

rule "slot 0 issue"
  flight_count > 0
==>
var head: Request;
    r: Row;
begin
  head := flight[0];
  assert head.seq = issue_seq "forwarded command out of order";
  assert !segment_run "scheduler command during a copy segment";

  switch head.cmd
    case ACT:
      assert !bank_open "ACT to an open bank";
      assert head.phys = translate(head.row) "stale translation";
      bank_open := true;
      open_row := head.phys;
      open_owner := SCHED;

    case RD, WR:
      assert bank_open & open_owner = SCHED "CAS to a bank the scheduler does not own";
      assert open_row = head.phys "CAS to the wrong physical row";
      r := head.row;
      if head.cmd = RD then
        for h: Half do
          assert dram[head.phys][h] = value_of(r, h) "read returns the wrong data";
        endfor;
      else
        expect[r] := !expect[r];
        for h: Half do
          dram[head.phys][h] := value_of(r, h);
        endfor;
      endif;

    case PRE:
      assert bank_open & open_owner = SCHED "PRE to a bank the scheduler does not own";
      bank_open := false;
      undefine open_row;
      undefine open_owner;

    case REF:
      assert !bank_open "REF with the bank open";
      ref_seen := true;
  endswitch;

  issue_seq := (issue_seq + 1) % 2;
  pop_flight();
end;

-- -----------------------------------------------------------------------------
-- Tracker and epoch
-- -----------------------------------------------------------------------------

-- row 0 is the aggressor; rows are alike apart from their RIT sets
rule "tracker swap request"
  phase = IDLE & !request_valid
==>
begin
  request_valid := true;
  request_row := 0;
end;

-- the flip waits for the walker to restore every entry of the old epoch
rule "epoch flip"
  ref_seen & forall r: Row do !mapped(r) | entry_epoch[r] = epoch endforall
==>
begin
  epoch := !epoch;
  ref_seen := false;
end;

-- -----------------------------------------------------------------------------
-- Sequencer start: swap, unswap of a remapped aggressor, walker
-- -----------------------------------------------------------------------------

rule "swap request taken"
  phase = IDLE & request_valid
==>
begin
  row_a := request_row;
  if mapped(request_row) then
    operation := UNSWAP;
    row_p := partner[request_row];
    phase := CLAIM;
  else
    operation := SWAP;
    request_valid := false;
    undefine request_row;
    phase := DRAW;
  endif;
end;

ruleset r: Row do
  rule "walker unswap"
    phase = IDLE & mapped(r) & entry_epoch[r] != epoch
  ==>
  begin
    operation := UNSWAP;
    row_a := r;
    row_p := partner[r];
    phase := CLAIM;
  end;
end;

ruleset p: Row do
  rule "partner draw"
    phase = DRAW & p != row_a & !mapped(p) & !is_locked(p)
  ==>
  begin
    if reserve(row_a, p) then
      row_p := p;
      phase := CLAIM;
    else
      finish_operation();
    endif;
  end;
end;

rule "partner draw gives up"
  phase = DRAW
==>
begin
  finish_operation();
end;

-- -----------------------------------------------------------------------------
-- Claim and segments
-- -----------------------------------------------------------------------------

rule "claim"
  phase = CLAIM & !act_in_flight(row_a) & !act_in_flight(row_p)
==>
begin
  locked := true;
  phase := SEGWAIT;
end;

rule "segment wait expires"
  phase = SEGWAIT & !wait_expired
==>
begin
  wait_expired := true;
end;

rule "segment start"
  phase = SEGWAIT & !bank_open & (flight_count = 0 | MUTANT = 1)
==>
begin
  phase := SEG;
  step := S_ACT;
  segment_run := true;
  wait_expired := false;
end;

function segment_row(): Row;
begin
  if (segment - 1) % 3 = 1 then return row_p; else return row_a; endif;
end;

function segment_half(): Half;
begin
  if segment > 3 then return 1; else return 0; endif;
end;

rule "slot 1 ACT"
  phase = SEG & step = S_ACT
==>
begin
  assert !bank_open "engine ACT to an open bank";
  bank_open := true;
  open_row := segment_row();
  open_owner := ENGINE;
  if (segment - 1) % 3 = 2 then step := S_WR; else step := S_RD; endif;
end;

rule "slot 1 RD"
  phase = SEG & step = S_RD
==>
begin
  assert bank_open & open_owner = ENGINE & open_row = segment_row() "engine RD without its row";
  read_valid := true;
  read_value := dram[segment_row()][segment_half()];
  step := S_DATA;
end;

rule "read data"
  read_valid
==>
begin
  if phase != SEG | step != S_DATA then error "unexpected read data"; endif;
  if (segment - 1) % 3 = 0 then
    buffer[0] := read_value;
    step := S_PRE;
  else
    buffer[1] := read_value;
    step := S_WR;
  endif;
  read_valid := false;
  undefine read_value;
end;

rule "slot 1 WR"
  phase = SEG & step = S_WR
==>
begin
  assert bank_open & open_owner = ENGINE & open_row = segment_row() "engine WR without its row";
  if (segment - 1) % 3 = 1 then
    dram[segment_row()][segment_half()] := buffer[0];
    undefine buffer[0];
  else
    dram[segment_row()][segment_half()] := buffer[1];
    undefine buffer[1];
  endif;
  step := S_PRE;
end;

rule "slot 1 PRE"
  phase = SEG & step = S_PRE
==>
begin
  assert bank_open & open_owner = ENGINE "engine PRE without its row";
  bank_open := false;
  undefine open_row;
  undefine open_owner;
  segment_run := false;
  undefine step;
  if segment = 6 then
    phase := COMMIT;
  else
    segment := segment + 1;
    phase := SEGWAIT;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Commit and release
-- -----------------------------------------------------------------------------

rule "commit"
  phase = COMMIT
==>
begin
  if operation = SWAP then
    if way[reserve_a] != FREE | way[reserve_p] != FREE then
      error "reserved way taken before the commit";
    endif;
    way[reserve_a] := row_way(row_a);
    way[reserve_p] := row_way(row_p);
    partner[row_a] := row_p;
    partner[row_p] := row_a;
    entry_epoch[row_a] := epoch;
    entry_epoch[row_p] := epoch;
  else
    way[set_of(row_a)] := FREE;
    way[set_of(row_p)] := FREE;
    undefine partner[row_a];
    undefine partner[row_p];
    undefine entry_epoch[row_a];
    undefine entry_epoch[row_p];
  endif;
  finish_operation();
end;

-- -----------------------------------------------------------------------------
-- Start state and properties
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  view_open := false;
  send_seq := 0;
  issue_seq := 0;
  c0_count := 0;
  flight_count := 0;
  bank_row := 0;
  bank_open := false;
  for r: Row do
    expect[r] := false;
    for h: Half do
      dram[r][h] := 2*r;
    endfor;
  endfor;
  for s: SetIndex do way[s] := FREE; endfor;
  way[0] := OTHER1;
  way[2] := OTHER2;
  epoch := false;
  ref_seen := false;
  request_valid := false;
  phase := IDLE;
  locked := false;
  segment := 1;
  segment_run := false;
  wait_expired := false;
  read_valid := false;
end;

invariant "every row holds its own data between operations"
  phase = IDLE ->
    forall r: Row do forall h: Half do
      dram[translate(r)][h] = value_of(r, h)
    endforall endforall;

invariant "mapping is a pairing"
  forall r: Row do !mapped(r) | (mapped(partner[r]) & partner[partner[r]] = r) endforall;

invariant "no request in the window during a segment"
  segment_run -> flight_count = 0;

liveness "scheduler requests drain"
  c0_count = 0 & flight_count = 0;

liveness "sequencer returns to idle"
  phase = IDLE;
