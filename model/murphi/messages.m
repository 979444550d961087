-- Ontinyent-SCH ordering messages: two requests and one descriptor on one bank

const
  REQUESTS: 2;
  NET: 6;

type
  Request: 0..REQUESTS - 1;
  Kind: enum {RD, WR};
  Row: enum {IN_REGION, OUTSIDE};
  Token: enum {BLANK, WRITE0, WRITE1, PWR};
  Operation: enum {OP_MAC, OP_PWR};
  Unit: enum {QUEUE, SEQUENCER, WINDOW, BANK};
  Label: enum {M_INSERT, M_PART, M_RETIRED, M_SET_DONE, M_WINDOW, M_HOLD, M_CLOSED,
               M_GO, M_FINISHED, M_RESUME, M_ACT, M_COLUMN, M_PRE, M_BURST};
  RequestState: enum {R_NEW, R_SENT, R_QUEUED, R_ACTIVATING, R_OPEN, R_DONE};
  SetState: enum {S_NEW, S_PART, S_PLACED, S_RUNNING, S_DONE};
  WindowState: enum {W_IDLE, W_REQUESTED, W_OPEN};
  Owner: enum {NOBODY, NORMAL, PIM};

  Place: scalarset(NET);
  Message: record
    valid: boolean;
    label: Label;
    target: Unit;
    request: Request;
  end;

var
  kind: array [Request] of Kind;
  row: array [Request] of Row;
  op: Operation;
  state: array [Request] of RequestState;
  accepted_before: array [Request] of array [Request] of boolean;
  after_set: array [Request] of boolean;
  expect: array [Request] of Token;
  set_state: SetState;
  set_waits: array [Request] of boolean;
  set_expect: Token;
  window: WindowState;
  hold: boolean;
  row_pending: boolean;
  bank_open: boolean;
  bank_row: Row;
  owner: Owner;
  memory: array [Row] of Token;
  reference: array [Row] of Token;
  network: array [Place] of Message;

procedure send(label: Label; target: Unit; r: Request);
var sent: boolean;
begin
  sent := false;
  for p: Place do
    if !sent & !network[p].valid then
      network[p].valid := true;
      network[p].label := label;
      network[p].target := target;
      network[p].request := r;
      sent := true;
    endif;
  endfor;
  assert sent "network full";
end;

function conflict(a: Request; b: Request): boolean;
begin
  return row[a] = row[b] & (kind[a] = WR | kind[b] = WR);
end;

-- an older conflicting request or a placed set still holds r back
function held(r: Request): boolean;
begin
  if after_set[r] & set_state != S_DONE then
    return true;
  endif;
  for o: Request do
    if accepted_before[r][o] & state[o] != R_DONE & conflict(r, o) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure place_set();
begin
  set_state := S_PLACED;
  for r: Request do
    set_waits[r] := state[r] != R_NEW & state[r] != R_DONE & row[r] = IN_REGION;
  endfor;
  if op = OP_PWR then
    reference[IN_REGION] := PWR;
  else
    set_expect := reference[IN_REGION];
  endif;
end;

startstate "reset"
begin
  for r: Request do
    kind[r] := RD;
    row[r] := IN_REGION;
    state[r] := R_NEW;
    after_set[r] := false;
    undefine expect[r];
    set_waits[r] := false;
    for o: Request do
      accepted_before[r][o] := false;
    endfor;
  endfor;
  op := OP_MAC;
  set_state := S_NEW;
  undefine set_expect;
  window := W_IDLE;
  hold := false;
  row_pending := false;
  bank_open := false;
  undefine bank_row;
  owner := NOBODY;
  for w: Row do
    memory[w] := BLANK;
    reference[w] := BLANK;
  endfor;
  for p: Place do
    undefine network[p];
    network[p].valid := false;
  endfor;
end;

-- traffic source, one item per rule in any order

ruleset r: Request; k: Kind; w: Row do
rule "accept request"
  state[r] = R_NEW
==>
begin
  kind[r] := k;
  row[r] := w;
  state[r] := R_SENT;
  for o: Request do
    accepted_before[r][o] := o != r & state[o] != R_NEW;
  endfor;
  after_set[r] := w = IN_REGION & (set_state = S_PLACED | set_state = S_RUNNING);
  if k = RD then
    expect[r] := reference[w];
  else
    reference[w] := (r = 0 ? WRITE0 : WRITE1);
  endif;
  send(M_INSERT, QUEUE, r);
end;
end;

-- The descriptor comes in two parts: this channel's and the rest of its set.
ruleset o: Operation do
rule "accept first part"
  set_state = S_NEW
==>
begin
  op := o;
  set_state := S_PART;
  send(M_PART, SEQUENCER, 0);
end;
end;

rule "accept last part"
  set_state = S_PART
==>
begin
  place_set();
end;

-- queue: issue commands for a request that nothing holds back

ruleset r: Request do
rule "queue activates"
  state[r] = R_QUEUED & !hold & !held(r) & !bank_open & !row_pending & owner = NOBODY
==>
begin
  owner := NORMAL;
  row_pending := true;
  state[r] := R_ACTIVATING;
  send(M_ACT, BANK, r);
end;

rule "queue precharges a miss"
  state[r] = R_QUEUED & !held(r) & bank_open & !row_pending & owner = NORMAL
  & bank_row != row[r] & !exists o: Request do state[o] = R_OPEN end
==>
begin
  row_pending := true;
  send(M_PRE, BANK, r);
end;

rule "queue takes a hit"
  state[r] = R_QUEUED & !hold & !held(r) & bank_open & !row_pending & owner = NORMAL
  & bank_row = row[r]
==>
begin
  state[r] := R_OPEN;
  send(M_COLUMN, BANK, r);
end;
end;

-- The drain closes the bank whatever row hits wait behind the window.
rule "queue drains for the window"
  hold & owner = NORMAL & bank_open & !row_pending
  & !exists r: Request do state[r] = R_OPEN end
==>
begin
  row_pending := true;
  send(M_PRE, BANK, 0);
end;

rule "queue hands the bank to the window"
  hold & owner != PIM & !bank_open & !row_pending
  & !exists r: Request do state[r] = R_OPEN | state[r] = R_ACTIVATING end
==>
begin
  owner := PIM;
  send(M_CLOSED, WINDOW, 0);
end;

-- sequencer and window

rule "set requests a window"
  set_state = S_PLACED & window = W_IDLE
  & !exists r: Request do set_waits[r] end
==>
begin
  set_state := S_RUNNING;
  send(M_WINDOW, WINDOW, 0);
end;

-- message delivery

ruleset i: Place do
rule "deliver"
  network[i].valid
==>
var m: Message;
begin
  m := network[i];
  undefine network[i];
  network[i].valid := false;
  switch m.target
  case QUEUE:
    switch m.label
    case M_INSERT:
      if state[m.request] != R_SENT then
        error "insert of a request that was not sent";
      endif;
      state[m.request] := R_QUEUED;
    case M_SET_DONE:
      if set_state != S_RUNNING then
        error "set done while no set runs";
      endif;
      set_state := S_DONE;
    case M_HOLD:
      if hold then
        error "hold while already held";
      endif;
      hold := true;
    case M_RESUME:
      if !hold | owner != PIM | bank_open then
        error "resume outside a window";
      endif;
      hold := false;
      owner := NOBODY;
    else
      error "queue gets an unexpected message";
    endswitch;
  case SEQUENCER:
    switch m.label
    case M_PART:
      if set_state = S_NEW then
        error "descriptor part arrives before it was accepted";
      endif;
    case M_RETIRED:
      set_waits[m.request] := false;
    case M_GO:
      if set_state != S_RUNNING | owner != PIM | bank_open then
        error "go while the bank is not free for the set";
      endif;
      send(M_BURST, BANK, 0);
    else
      error "sequencer gets an unexpected message";
    endswitch;
  case WINDOW:
    switch m.label
    case M_WINDOW:
      if window != W_IDLE | set_state != S_RUNNING then
        error "window request in the wrong state";
      endif;
      window := W_REQUESTED;
      send(M_HOLD, QUEUE, 0);
    case M_CLOSED:
      if window != W_REQUESTED then
        error "bank closed for a window that is not requested";
      endif;
      window := W_OPEN;
      send(M_GO, SEQUENCER, 0);
    case M_FINISHED:
      if window != W_OPEN then
        error "window finished while not open";
      endif;
      window := W_IDLE;
      send(M_SET_DONE, QUEUE, 0);
      send(M_RESUME, QUEUE, 0);
    else
      error "window gets an unexpected message";
    endswitch;
  case BANK:
    switch m.label
    case M_ACT:
      if bank_open | owner != NORMAL then
        error "ACT to an open bank or one that normal traffic does not own";
      endif;
      bank_open := true;
      bank_row := row[m.request];
      row_pending := false;
      state[m.request] := R_QUEUED;
    case M_COLUMN:
      if !bank_open | bank_row != row[m.request] | owner != NORMAL then
        error "column to a closed bank or another row";
      endif;
      if kind[m.request] = RD then
        assert memory[row[m.request]] = expect[m.request] "read returns a value other than the reference";
      else
        memory[row[m.request]] := (m.request = 0 ? WRITE0 : WRITE1);
      endif;
      state[m.request] := R_DONE;
      if row[m.request] = IN_REGION then
        send(M_RETIRED, SEQUENCER, m.request);
      endif;
    case M_PRE:
      if !bank_open | owner != NORMAL then
        error "PRE to a closed bank or one that normal traffic does not own";
      endif;
      bank_open := false;
      undefine bank_row;
      row_pending := false;
      owner := NOBODY;
    case M_BURST:
      if bank_open | owner != PIM then
        error "ACTAB while the window does not own a closed bank";
      endif;
      if op = OP_PWR then
        memory[IN_REGION] := PWR;
      else
        assert memory[IN_REGION] = set_expect "MAC reads a value other than the reference";
      endif;
      send(M_FINISHED, WINDOW, 0);
    else
      error "bank gets an unexpected message";
    endswitch;
  endswitch;
end;
end;

invariant "region order"
  forall r: Request do
    (after_set[r] & state[r] = R_DONE) -> set_state = S_DONE
  end;

invariant "memory matches the reference once idle"
  ((forall r: Request do state[r] = R_DONE end) & set_state = S_DONE
   & forall p: Place do !network[p].valid end)
  -> forall w: Row do memory[w] = reference[w] end;

liveness "every request and the set complete"
  (forall r: Request do state[r] = R_DONE end) & set_state = S_DONE;
