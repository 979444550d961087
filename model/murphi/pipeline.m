-- One pseudo-channel of Ontinyent-SCH, cycle by cycle

const
  -- Fixes, 1 as specified. make model clears each one in a copy and expects
  -- the copy to fail.
  SET_AT_LAST_PART: 1;
  HIT_OR_EXCLUDES_WAITING: 1;
  TURN_AGE_BLOCK: 1;
  NO_WINDOW_WHILE_REFRESH_OWED: 1;
  BLOCK_COLUMNS_AFTER_PRE: 1;
  BLOCK_PRE_AFTER_COLUMN: 1;
  BLOCK_PRE_AFTER_PRE: 1;

  -- size, cut per run by make model
  SLOTS: 3;
  WRITES: 2;
  SETS: 2;
  REFRESH: 1;
  OUTSIDE_ROWS: 1;
  TURN_AGE: 2;
  BYPASS_LIMIT: 6;
  QUIET_LIMIT: 24;
  PIM_FORCE: 2;

  -- Timers hold the cycles left after the lag cycle, so a parameter T at the
  -- pins is loaded as T - 2. T_RTW is 3 and column-to-precharge is 2 plus
  -- the column's extra stage. Every other parameter sits at its floor and
  -- is enforced by the grant register alone.
  RTW_LOAD: 1;
  PRE_LOAD: 1;

  -- spacing at the lane pins
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 2;
  T_RRD: 2;
  T_CCD_L: 2;
  T_WTR: 2;
  T_RTW: 3;
  T_RTP: 2;
  T_WR: 2;
  T_RFC: 2;

type
  Slot: scalarset(SLOTS);
  Bank: 0..1;
  Row: enum {IN_REGION, OUTSIDE};
  Kind: enum {RD, WR};
  Token: enum {BLANK, WRITE1, WRITE2, PWR1, PWR2};
  Gap: 0..2;
  LongGap: 0..3;
  Position: 0..1;
  Operation: enum {OP_MAC, OP_PWR};
  Item: enum {I_NONE, I_RD, I_WR, I_PART_A, I_PART_B};
  RowCommand: enum {ACT, PRE, REF, ACTAB, PREA, PREA_LAST};
  ColumnCommand: enum {C_RD, C_WR, C_MAC, C_PWR};
  RefreshState: enum {R_IDLE, R_CLAIM, R_PRE, R_WAIT, R_REF};
  WindowState: enum {W_IDLE, W_REQ, W_DRAIN, W_COL, W_PRE};

  Entry: record
    valid: boolean;
    kind: Kind;
    bank: Bank;
    row: Row;
    hit: boolean;
    granted: boolean;
    older: array [Slot] of boolean;
    hazard: array [Slot] of boolean;
    sets_ahead: 0..SETS;
    age: 0..TURN_AGE;
    token: Token;
  end;

  Intake: record
    valid: boolean;
    kind: Kind;
    bank: Bank;
    row: Row;
    sets_ahead: 0..SETS;
    token: Token;
  end;

  DescriptorSet: record
    part_a: boolean;
    part_b: boolean;
    placed: boolean;
    op: Operation;
    waits: array [Slot] of boolean;
    waits_intake: boolean;
    expect: array [Bank] of Token;
  end;

  TableEntry: record
    open: boolean;
    row: Row;
  end;

  RowGrant: record
    valid: boolean;
    command: RowCommand;
    bank: Bank;
    row: Row;
  end;

  ColumnGrant: record
    valid: boolean;
    command: ColumnCommand;
    bank: Bank;
    row: Row;
    token: Token;
  end;

var
  queue: array [Slot] of Entry;
  intake: Intake;
  sets: array [Position] of DescriptorSet;

  table: array [Bank] of TableEntry;
  pre_timer: array [Bank] of 0..PRE_LOAD;
  rtw_timer: 0..RTW_LOAD;
  hit_run: array [Bank] of boolean;

  row_grant: RowGrant;
  column_grant: ColumnGrant;
  column_read: ColumnGrant;

  refresh: RefreshState;
  refresh_bank: Bank;
  next_refresh_bank: Bank;
  owed: boolean;
  owed_through_window: boolean;
  window: WindowState;
  force_count: 0..PIM_FORCE;

  writes_sent: 0..WRITES;
  parts_a: 0..SETS;
  parts_b: 0..SETS;
  sets_done: 0..SETS;
  bypass: 0..BYPASS_LIMIT;
  quiet: 0..QUIET_LIMIT;

  -- device and sequential reference
  device: array [Bank] of TableEntry;
  memory: array [Bank] of array [Row] of Token;
  reference: array [Bank] of array [Row] of Token;
  since_act: array [Bank] of Gap;
  since_close: array [Bank] of Gap;
  since_column: array [Bank] of Gap;
  since_any_act: Gap;
  since_any_read: LongGap;
  since_any_write: Gap;

-- helpers

function conflicts(a_kind: Kind; a_bank: Bank; a_row: Row;
                   b_kind: Kind; b_bank: Bank; b_row: Row): boolean;
begin
  return a_bank = b_bank & a_row = b_row & (a_kind = WR | b_kind = WR);
end;

function waiting(s: Slot): boolean;
begin
  if queue[s].sets_ahead > 0 then
    return true;
  endif;
  for t: Slot do
    if queue[s].hazard[t] then
      return true;
    endif;
  endfor;
  return false;
end;

-- A hit is capped once one hit has passed an older miss to its bank (HIT_CAP 1).
function capped(s: Slot): boolean;
begin
  if !hit_run[queue[s].bank] then
    return false;
  endif;
  for t: Slot do
    if queue[t].valid & queue[s].older[t] & !queue[t].granted
       & queue[t].bank = queue[s].bank & !queue[t].hit then
      return true;
    endif;
  endfor;
  return false;
end;

function hit_or(b: Bank): boolean;
begin
  for s: Slot do
    if queue[s].valid & queue[s].bank = b & queue[s].hit then
      if HIT_OR_EXCLUDES_WAITING = 0 | queue[s].granted
         | (!waiting(s) & !capped(s)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function older_miss(s: Slot): boolean;
begin
  for t: Slot do
    if queue[t].valid & queue[s].older[t] & !queue[t].granted
       & queue[t].bank = queue[s].bank & !queue[t].hit then
      return true;
    endif;
  endfor;
  return false;
end;

function bank_refreshing(b: Bank): boolean;
begin
  return refresh != R_IDLE & refresh_bank = b;
end;

-- lag-cycle blocks from the grant registers
function act_blocked(): boolean;
begin
  return row_grant.valid
         & (row_grant.command = ACT | row_grant.command = REF | row_grant.command = ACTAB);
end;

function pre_blocked(b: Bank): boolean;
begin
  if pre_timer[b] > 0 then
    return true;
  endif;
  if BLOCK_PRE_AFTER_COLUMN = 1 & column_grant.valid
     & (column_grant.bank = b | column_grant.command = C_MAC | column_grant.command = C_PWR) then
    return true;
  endif;
  return false;
end;

function column_blocked(kind: Kind; b: Bank): boolean;
begin
  if bank_refreshing(b) then
    return true;
  endif;
  if column_grant.valid then
    if column_grant.command = C_MAC | column_grant.command = C_PWR | column_grant.bank = b then
      return true;
    endif;
    if (column_grant.command = C_RD) != (kind = RD) then
      return true;
    endif;
  endif;
  if kind = WR & rtw_timer > 0 then
    return true;
  endif;
  if BLOCK_COLUMNS_AFTER_PRE = 1 & row_grant.valid
     & ((row_grant.command = PRE & row_grant.bank = b)
        | row_grant.command = PREA | row_grant.command = PREA_LAST) then
    return true;
  endif;
  return false;
end;

function turn_blocked(s: Slot): boolean;
begin
  if TURN_AGE_BLOCK = 0 then
    return false;
  endif;
  for t: Slot do
    if queue[t].valid & queue[s].older[t] & !queue[t].granted & queue[t].hit
       & !waiting(t) & queue[t].age = TURN_AGE & queue[t].kind != queue[s].kind then
      return true;
    endif;
  endfor;
  return false;
end;

-- A precharge waits out the lag cycle of an earlier one, whose table update
-- is still pending.
function pre_pending(b: Bank): boolean;
begin
  return BLOCK_PRE_AFTER_PRE = 1 & row_grant.valid
         & ((row_grant.command = PRE & row_grant.bank = b)
            | row_grant.command = PREA | row_grant.command = PREA_LAST);
end;

function row_eligible(s: Slot): boolean;
var b: Bank;
begin
  if !queue[s].valid then
    return false;
  endif;
  b := queue[s].bank;
  if queue[s].granted | queue[s].hit | waiting(s) | bank_refreshing(b) then
    return false;
  endif;
  if !table[b].open then
    return window = W_IDLE & !act_blocked();
  endif;
  return !hit_or(b) & !pre_blocked(b) & !pre_pending(b);
end;

function column_eligible(s: Slot): boolean;
begin
  return queue[s].valid & !queue[s].granted & queue[s].hit & !waiting(s) & !capped(s)
         & !column_blocked(queue[s].kind, queue[s].bank) & !turn_blocked(s);
end;

function oldest(s: Slot): boolean;
begin
  for t: Slot do
    if queue[t].valid & queue[s].older[t] then
      return false;
    endif;
  endfor;
  return true;
end;

-- an entry granted last cycle frees at this edge and can be written again
function slot_free(s: Slot): boolean;
begin
  return !queue[s].valid | queue[s].granted;
end;

-- The head set still looks placed in the cycle its last PREA is granted,
-- so that cycle may not request the next window.
function set_ready(): boolean;
begin
  if row_grant.valid & row_grant.command = PREA_LAST then
    return false;
  endif;
  if !sets[0].placed | !sets[0].part_a | !sets[0].part_b | sets[0].waits_intake then
    return false;
  endif;
  for s: Slot do
    if sets[0].waits[s] then
      return false;
    endif;
  endfor;
  return true;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if !queue[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function queue_empty(): boolean;
begin
  return free_slots() = SLOTS & !intake.valid;
end;

-- Credits: the queue must hold the request in the intake as well, and each
-- descriptor queue one more part.
function ready(): boolean;
begin
  return free_slots() > (intake.valid ? 1 : 0)
         & parts_a - sets_done < 2 & parts_b - sets_done < 2;
end;

procedure bump(var gap: Gap);
begin
  if gap < 2 then
    gap := gap + 1;
  endif;
end;

-- commands at the lane pins

procedure pins_column(c: ColumnGrant);
begin
  if c.command = C_RD | c.command = C_WR then
    assert device[c.bank].open & device[c.bank].row = c.row "column to a closed bank or another row";
    assert since_act[c.bank] >= T_RCD "T_RCD";
    assert since_column[c.bank] >= T_CCD_L "T_CCD_L";
    if c.command = C_RD then
      assert since_any_write >= T_WTR "T_WTR";
      assert memory[c.bank][c.row] = c.token "read returns a value other than the reference";
      since_any_read := 0;
    else
      assert since_any_read >= T_RTW "T_RTW";
      memory[c.bank][c.row] := c.token;
      since_any_write := 0;
    endif;
    since_column[c.bank] := 0;
  else
    for b: Bank do
      assert device[b].open & device[b].row = IN_REGION "all-bank column to a closed bank";
      assert since_act[b] >= T_RCD "T_RCD";
      assert since_column[b] >= T_CCD_L "T_CCD_L";
      since_column[b] := 0;
    endfor;
    if c.command = C_MAC then
      assert since_any_write >= T_WTR "T_WTR";
      for b: Bank do
        assert memory[b][IN_REGION] = sets[0].expect[b] "MAC reads a value other than the reference";
      endfor;
      since_any_read := 0;
    else
      assert since_any_read >= T_RTW "T_RTW";
      for b: Bank do
        memory[b][IN_REGION] := c.token;
      endfor;
      since_any_write := 0;
    endif;
  endif;
end;

procedure pins_close(b: Bank);
begin
  assert since_act[b] >= T_RAS "T_RAS";
  if device[b].open then
    assert since_column[b] >= T_RTP "T_RTP or T_WR";
  endif;
  device[b].open := false;
  undefine device[b].row;
  since_close[b] := 0;
end;

procedure pins_row(r: RowGrant);
begin
  switch r.command
  case ACT:
    assert !device[r.bank].open "ACT to an open bank";
    assert since_close[r.bank] >= T_RP "T_RP or T_RFC";
    assert since_any_act >= T_RRD "T_RRD";
    device[r.bank].open := true;
    device[r.bank].row := r.row;
    since_act[r.bank] := 0;
    since_any_act := 0;
  case ACTAB:
    assert since_any_act >= T_RRD "T_RRD";
    for b: Bank do
      assert !device[b].open "ACTAB with a bank open";
      assert since_close[b] >= T_RP "T_RP or T_RFC";
      device[b].open := true;
      device[b].row := IN_REGION;
      since_act[b] := 0;
    endfor;
    since_any_act := 0;
  case PRE:
    assert device[r.bank].open "PRE to a closed bank";
    pins_close(r.bank);
  case PREA, PREA_LAST:
    for b: Bank do
      pins_close(b);
    endfor;
  case REF:
    assert !device[r.bank].open "REF to an open bank";
    assert since_close[r.bank] >= T_RP "T_RP before REF";
    since_close[r.bank] := 0;
  endswitch;
end;

startstate "reset"
begin
  for s: Slot do
    undefine queue[s];
    queue[s].valid := false;
  endfor;
  undefine intake;
  intake.valid := false;
  for p: Position do
    undefine sets[p];
    sets[p].part_a := false;
    sets[p].part_b := false;
    sets[p].placed := false;
  endfor;
  for b: Bank do
    table[b].open := false;
    undefine table[b].row;
    device[b].open := false;
    undefine device[b].row;
    pre_timer[b] := 0;
    hit_run[b] := false;
    since_act[b] := 2;
    since_close[b] := 2;
    since_column[b] := 2;
    for r: Row do
      memory[b][r] := BLANK;
      reference[b][r] := BLANK;
    endfor;
  endfor;
  rtw_timer := 0;
  undefine row_grant;
  row_grant.valid := false;
  undefine column_grant;
  column_grant.valid := false;
  undefine column_read;
  column_read.valid := false;
  refresh := R_IDLE;
  undefine refresh_bank;
  next_refresh_bank := 0;
  owed := false;
  owed_through_window := false;
  window := W_IDLE;
  force_count := 0;
  writes_sent := 0;
  parts_a := 0;
  parts_b := 0;
  sets_done := 0;
  bypass := 0;
  quiet := 0;
  since_any_act := 2;
  since_any_read := 3;
  since_any_write := 2;
end;

-- One core_clk cycle. Everything left of the edge is decided from the
-- registers, then every register takes its next value.
ruleset item: Item; item_bank: Bank; item_row: Row; op: Operation;
        slot: Slot; tick: boolean do
rule "cycle"
  (item = I_RD | item = I_WR | (item_bank = 0 & item_row = IN_REGION))
  & (item = I_PART_A | item = I_PART_B | op = OP_MAC)
  & (!tick | (REFRESH = 1 & !owed))
  & (SETS > 0 | item = I_NONE | item = I_RD | item = I_WR)
  & (OUTSIDE_ROWS = 1 | item_row = IN_REGION)
  & (!intake.valid | slot_free(slot) | !exists t: Slot do slot_free(t) end)
==>
var
  row_valid: boolean;
  row_next: RowGrant;
  column_valid: boolean;
  column_next: ColumnGrant;
  column_slot: Slot;
  row_slot_busy: boolean;
  refresh_next: RefreshState;
  window_next: WindowState;
  table_next: array [Bank] of TableEntry;
  freed: array [Slot] of boolean;
  oldest_freed: boolean;
  found: boolean;
  accept: boolean;
  set_completes: boolean;
  port_ready: boolean;
  position: Position;
  new_token: Token;
begin
  port_ready := ready();
  undefine row_next;
  undefine column_next;
  row_valid := false;
  column_valid := false;
  row_slot_busy := false;
  refresh_next := refresh;
  window_next := window;

  -- window
  switch window
  case W_IDLE:
    if set_ready() & (NO_WINDOW_WHILE_REFRESH_OWED = 0 | !owed)
       & (queue_empty() | force_count = PIM_FORCE) then
      window_next := W_REQ;
    endif;
  case W_REQ:
    if refresh = R_IDLE then
      window_next := W_DRAIN;
    endif;
  case W_DRAIN:
    if table[0].open | table[1].open then
      found := true;
      for b: Bank do
        if table[b].open & pre_blocked(b) then
          found := false;
        endif;
        if HIT_OR_EXCLUDES_WAITING = 0 & hit_or(b) then
          found := false;
        endif;
      endfor;
      for b: Bank do
        if pre_pending(b) then
          found := false;
        endif;
      endfor;
      if found then
        row_valid := true;
        row_next.command := PREA;
      row_next.bank := 0;
      endif;
    elsif !row_grant.valid then
      row_valid := true;
      row_next.command := ACTAB;
      row_next.bank := 0;
      row_next.row := IN_REGION;
      window_next := W_COL;
    endif;
    row_slot_busy := true;
  case W_COL:
    if table[0].open & table[1].open & !column_grant.valid
       & (sets[0].op = OP_MAC | rtw_timer = 0) then
      column_valid := true;
      column_next.command := (sets[0].op = OP_MAC ? C_MAC : C_PWR);
      column_next.bank := 0;
      column_next.row := IN_REGION;
      if sets[0].op = OP_PWR then
        column_next.token := (sets_done = 0 ? PWR1 : PWR2);
      endif;
      window_next := W_PRE;
    endif;
    row_slot_busy := true;
  case W_PRE:
    if !pre_blocked(0) & !pre_blocked(1) then
      row_valid := true;
      row_next.command := PREA_LAST;
      row_next.bank := 0;
      window_next := W_IDLE;
    endif;
    row_slot_busy := true;
  endswitch;

  -- refresh
  switch refresh
  case R_IDLE:
    -- a window requested in this cycle goes first
    if owed & window = W_IDLE & window_next = W_IDLE then
      refresh_next := R_CLAIM;
    endif;
  case R_CLAIM:
    refresh_next := R_PRE;
  case R_PRE:
    if !row_slot_busy then
      if table[refresh_bank].open then
        if !pre_blocked(refresh_bank) & !pre_pending(refresh_bank) then
          row_valid := true;
          row_next.command := PRE;
          row_next.bank := refresh_bank;
          row_slot_busy := true;
          refresh_next := R_WAIT;
        endif;
      else
        refresh_next := R_REF;
      endif;
    endif;
  case R_WAIT:
    refresh_next := R_REF;
  case R_REF:
    if !row_slot_busy & !act_blocked() then
      row_valid := true;
      row_next.command := REF;
      row_next.bank := refresh_bank;
      row_slot_busy := true;
      refresh_next := R_IDLE;
    endif;
  endswitch;

  -- row picker, oldest eligible entry
  if !row_slot_busy & (window = W_IDLE | window = W_REQ) then
    for s: Slot do
      if row_eligible(s) then
        found := true;
        for t: Slot do
          if queue[s].older[t] & row_eligible(t) then
            found := false;
          endif;
        endfor;
        if found then
          row_valid := true;
          row_next.bank := queue[s].bank;
          if table[queue[s].bank].open then
            row_next.command := PRE;
          else
            row_next.command := ACT;
            row_next.row := queue[s].row;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- column picker, oldest eligible row hit
  if window = W_IDLE | window = W_REQ
     | (HIT_OR_EXCLUDES_WAITING = 0 & window = W_DRAIN) then
    for s: Slot do
      if column_eligible(s) then
        found := true;
        for t: Slot do
          if queue[s].older[t] & column_eligible(t) then
            found := false;
          endif;
        endfor;
        if found then
          column_valid := true;
          column_slot := s;
          column_next.command := (queue[s].kind = RD ? C_RD : C_WR);
          column_next.bank := queue[s].bank;
          column_next.row := queue[s].row;
          column_next.token := queue[s].token;
        endif;
      endif;
    endfor;
  endif;

  if column_valid & (column_next.command = C_RD | column_next.command = C_WR) then
    for t: Slot do
      if queue[t].valid & queue[column_slot].older[t] & !queue[t].granted then
        assert !conflicts(queue[t].kind, queue[t].bank, queue[t].row,
                          queue[column_slot].kind, queue[column_slot].bank, queue[column_slot].row)
               "column passes an older conflicting request";
      endif;
    endfor;
    assert queue[column_slot].sets_ahead = 0 "region request passes a descriptor set";
  endif;

  -- rising edge: commands reach the pins
  if column_read.valid then
    pins_column(column_read);
  endif;
  if row_grant.valid then
    pins_row(row_grant);
  endif;
  for b: Bank do
    bump(since_act[b]);
    bump(since_close[b]);
    bump(since_column[b]);
  endfor;
  bump(since_any_act);
  if since_any_read < 3 then
    since_any_read := since_any_read + 1;
  endif;
  bump(since_any_write);

  -- set completes with its last PREA at the pins
  set_completes := row_grant.valid & row_grant.command = PREA_LAST;
  if set_completes then
    for s: Slot do
      assert !sets[0].waits[s] "set completes before an older region request";
    endfor;
    sets[0] := sets[1];
    undefine sets[1];
    sets[1].part_a := false;
    sets[1].part_b := false;
    sets[1].placed := false;
    sets_done := sets_done + 1;
    for s: Slot do
      if queue[s].valid & queue[s].sets_ahead > 0 then
        queue[s].sets_ahead := queue[s].sets_ahead - 1;
      endif;
    endfor;
    if intake.valid & intake.sets_ahead > 0 then
      intake.sets_ahead := intake.sets_ahead - 1;
    endif;
  endif;

  -- bank table follows last cycle's row grant
  table_next := table;
  if row_grant.valid then
    switch row_grant.command
    case ACT:
      table_next[row_grant.bank].open := true;
      table_next[row_grant.bank].row := row_grant.row;
    case ACTAB:
      for b: Bank do
        table_next[b].open := true;
        table_next[b].row := IN_REGION;
      endfor;
    case PRE:
      table_next[row_grant.bank].open := false;
      undefine table_next[row_grant.bank].row;
    case PREA, PREA_LAST:
      for b: Bank do
        table_next[b].open := false;
        undefine table_next[b].row;
      endfor;
    else
    endswitch;
  endif;

  -- timers load from last cycle's column grant
  for b: Bank do
    if pre_timer[b] > 0 then
      pre_timer[b] := pre_timer[b] - 1;
    endif;
    if column_grant.valid
       & (column_grant.command = C_MAC | column_grant.command = C_PWR | column_grant.bank = b) then
      pre_timer[b] := PRE_LOAD;
    endif;
  endfor;
  if rtw_timer > 0 then
    rtw_timer := rtw_timer - 1;
  endif;
  if column_grant.valid & (column_grant.command = C_RD | column_grant.command = C_MAC) then
    rtw_timer := RTW_LOAD;
  endif;

  -- hit cap
  if column_valid & (column_next.command = C_RD | column_next.command = C_WR) then
    if older_miss(column_slot) then
      hit_run[column_next.bank] := true;
    endif;
  endif;
  for b: Bank do
    if !table_next[b].open then
      hit_run[b] := false;
    endif;
  endfor;

  -- retire entries granted last cycle
  oldest_freed := false;
  for s: Slot do
    freed[s] := queue[s].valid & queue[s].granted;
    if freed[s] then
      found := true;
      for t: Slot do
        if queue[t].valid & queue[s].older[t] then
          found := false;
        endif;
      endfor;
      if found then
        oldest_freed := true;
      endif;
    endif;
  endfor;
  for s: Slot do
    if freed[s] then
      undefine queue[s];
      queue[s].valid := false;
      for p: Position do
        if sets[p].part_a | sets[p].part_b then
          sets[p].waits[s] := false;
        endif;
      endfor;
    endif;
  endfor;
  for s: Slot do
    if queue[s].valid then
      for t: Slot do
        if freed[t] then
          queue[s].older[t] := false;
          queue[s].hazard[t] := false;
        endif;
      endfor;
      if queue[s].age < TURN_AGE then
        queue[s].age := queue[s].age + 1;
      endif;
      queue[s].hit := table_next[queue[s].bank].open & table_next[queue[s].bank].row = queue[s].row;
    endif;
  endfor;
  if column_valid & (column_next.command = C_RD | column_next.command = C_WR) then
    queue[column_slot].granted := true;
  endif;

  -- The oldest entry, once it is a row hit free to go, may be passed by
  -- only a few younger columns.
  if oldest_freed | free_slots() = SLOTS then
    bypass := 0;
  elsif column_valid & (column_next.command = C_RD | column_next.command = C_WR) then
    for s: Slot do
      if queue[s].valid & s != column_slot & queue[column_slot].older[s]
         & queue[s].hit & !waiting(s) & oldest(s) then
        assert bypass + 1 < BYPASS_LIMIT "oldest row hit starved by younger columns";
        bypass := bypass + 1;
      endif;
    endfor;
  endif;

  -- Work is outstanding but nothing has completed for QUIET_LIMIT cycles.
  -- The count waits while the port is ready for the rest of a set, since
  -- only the source can end that wait.
  found := set_completes | (queue_empty() & !sets[0].placed);
  for p: Position do
    if port_ready & sets[p].part_a != sets[p].part_b then
      found := true;
    endif;
  endfor;
  for s: Slot do
    if freed[s] then
      found := true;
    endif;
  endfor;
  if found then
    quiet := 0;
  else
    assert quiet + 1 < QUIET_LIMIT "requests stop completing";
    quiet := quiet + 1;
  endif;

  -- insert the intake's request, same-edge state
  if intake.valid then
    assert !queue[slot].valid "intake request finds no free entry";
    queue[slot].valid := true;
    queue[slot].kind := intake.kind;
    queue[slot].bank := intake.bank;
    queue[slot].row := intake.row;
    queue[slot].granted := false;
    queue[slot].sets_ahead := intake.sets_ahead;
    queue[slot].age := 0;
    queue[slot].token := intake.token;
    queue[slot].hit := table_next[intake.bank].open & table_next[intake.bank].row = intake.row;
    for t: Slot do
      queue[slot].older[t] := t != slot & queue[t].valid;
      queue[slot].hazard[t] := t != slot & queue[t].valid
        & conflicts(queue[t].kind, queue[t].bank, queue[t].row, intake.kind, intake.bank, intake.row);
    endfor;
    for p: Position do
      if sets[p].part_a | sets[p].part_b then
        sets[p].waits[slot] := sets[p].waits_intake;
        sets[p].waits_intake := false;
      endif;
    endfor;
    undefine intake;
    intake.valid := false;
  endif;

  -- accept one request or descriptor part
  accept := port_ready & item != I_NONE;
  if accept & item = I_WR & writes_sent = WRITES then
    accept := false;
  endif;
  -- The source sends whole sets, so one part runs at most one set ahead of
  -- the other. A descriptor queue full of unmatched parts holds ready low
  -- for good, as the interface allows.
  if accept & item = I_PART_A & parts_a > parts_b then
    accept := false;
  endif;
  if accept & item = I_PART_B & parts_b > parts_a then
    accept := false;
  endif;
  if accept & item = I_PART_A & parts_a = SETS then
    accept := false;
  endif;
  if accept & item = I_PART_B & parts_b = SETS then
    accept := false;
  endif;
  if accept then
    switch item
    case I_RD, I_WR:
      intake.valid := true;
      intake.kind := (item = I_RD ? RD : WR);
      intake.bank := item_bank;
      intake.row := item_row;
      intake.sets_ahead := 0;
      if item_row = IN_REGION then
        for p: Position do
          if sets[p].placed then
            intake.sets_ahead := intake.sets_ahead + 1;
          endif;
        endfor;
      endif;
      if item = I_RD then
        intake.token := reference[item_bank][item_row];
      else
        writes_sent := writes_sent + 1;
        new_token := (writes_sent = 1 ? WRITE1 : WRITE2);
        intake.token := new_token;
        reference[item_bank][item_row] := new_token;
      endif;
    case I_PART_A, I_PART_B:
      if item = I_PART_A then
        position := parts_a - sets_done;
        parts_a := parts_a + 1;
      else
        position := parts_b - sets_done;
        parts_b := parts_b + 1;
      endif;
      if !sets[position].part_a & !sets[position].part_b then
        sets[position].op := op;
      endif;
      if item = I_PART_A then
        sets[position].part_a := true;
      else
        sets[position].part_b := true;
      endif;
      if SET_AT_LAST_PART = 1 then
        set_completes := sets[position].part_a & sets[position].part_b;
      else
        set_completes := item = I_PART_A;
      endif;
      if set_completes then
        sets[position].placed := true;
        for s: Slot do
          sets[position].waits[s] := queue[s].valid & queue[s].row = IN_REGION;
        endfor;
        sets[position].waits_intake := intake.valid & intake.row = IN_REGION;
        for b: Bank do
          if sets[position].op = OP_MAC then
            sets[position].expect[b] := reference[b][IN_REGION];
          else
            reference[b][IN_REGION] := (sets_done + position = 0 ? PWR1 : PWR2);
          endif;
        endfor;
      elsif !sets[position].placed then
        for s: Slot do
          sets[position].waits[s] := false;
        endfor;
        sets[position].waits_intake := false;
      endif;
    else
    endswitch;
  endif;

  -- registers
  table := table_next;
  column_read := column_grant;
  if column_valid then
    column_grant := column_next;
    column_grant.valid := true;
  else
    undefine column_grant;
    column_grant.valid := false;
  endif;
  if row_valid then
    row_grant := row_next;
    row_grant.valid := true;
  else
    undefine row_grant;
    row_grant.valid := false;
  endif;
  if refresh = R_IDLE & refresh_next = R_CLAIM then
    refresh_bank := next_refresh_bank;
    next_refresh_bank := 1 - next_refresh_bank;
  endif;
  if refresh != R_IDLE & refresh_next = R_IDLE then
    owed := false;
    undefine refresh_bank;
  endif;
  refresh := refresh_next;

  if window = W_PRE & window_next = W_IDLE & owed then
    assert !owed_through_window "refresh postponed over two windows";
    owed_through_window := true;
  endif;
  if !owed then
    owed_through_window := false;
  endif;
  if window = W_IDLE & window_next = W_IDLE & set_ready() then
    if force_count < PIM_FORCE then
      force_count := force_count + 1;
    endif;
  else
    force_count := 0;
  endif;
  window := window_next;

  if tick then
    owed := true;
  endif;
end;
end;

invariant "memory matches the reference once idle"
  (queue_empty() & !column_grant.valid & !column_read.valid
   & !sets[0].part_a & !sets[0].part_b)
  -> forall b: Bank do forall r: Row do memory[b][r] = reference[b][r] end end;

invariant "row hit bits follow the bank table"
  forall s: Slot do
    queue[s].valid
    -> (queue[s].hit = (table[queue[s].bank].open & table[queue[s].bank].row = queue[s].row))
  end;

