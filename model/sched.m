-- Job scheduling of one lane at message level

const
  SLOTS: 2;
  WINDOWS: 2;
  QUEUE_DEPTH: 3;

  -- ages of parameter sets and LLRs, counted back from the controller's latest
  OLD: 1;

type
  slot_t: scalarset(SLOTS);
  window_t: scalarset(WINDOWS);
  buffer_t: 0..1;
  age_t: 0..OLD;
  count_t: 0..QUEUE_DEPTH;
  index_t: 0..QUEUE_DEPTH-1;
  pick_t: -1..QUEUE_DEPTH-1;

  -- A replica is known by the parameter set and the LLRs it was made from.
  -- A zero-length replica changes no sample.
  replica_t: record
    params: age_t;
    decode: age_t;
    zero: boolean;
  end;

  -- what one slot has subtracted from one window
  term_t: record
    present: boolean;
    replica: replica_t;
  end;

  -- scheduler
  fill_t: enum { Empty, Complete, InUse };

  slot_state_t: record
    current: buffer_t;
    valid: boolean;
    fill: fill_t;
  end;

  job_state_t: enum { Waiting, Running, Finishing };

  entry_t: record
    state: job_state_t;
    slot: slot_t;
    subtract: boolean;
    last: boolean;
    marked: boolean;
    pass_order: index_t;
    intent: term_t;
    before_read: boolean;
  end;

  -- lane
  content_t: record
    decode: age_t;
    zero: boolean;
  end;

  lane_slot_t: record
    new_params: age_t;
    current_params: age_t;
    content: array [buffer_t] of content_t;
  end;

  pass_t: record
    slot: slot_t;
    buffer: buffer_t;
    subtract: boolean;
    replica: term_t;
  end;

  -- last update of a pass on its way to the bank write
  token_t: record
    slot: slot_t;
    subtract: boolean;
    replica: replica_t;
    before_read: boolean;
  end;

  -- gateway controller
  phase_t: enum { Fresh, Decoding, Decoded };

  control_t: record
    phase: phase_t;
    llr_sent: boolean;
    zero: boolean;
    subtracted: array [window_t] of boolean;
    committed: term_t;
    intended: array [window_t] of term_t;
    restore_due: array [window_t] of boolean;
  end;

var
  -- ports and control register
  desc_valid: boolean;
  desc_slot: slot_t;
  llr_valid: boolean;
  llr_slot: slot_t;
  read_open: boolean;
  unload_requested: boolean;
  loaded: window_t;
  draining: boolean;

  -- scheduler
  slot_state: array [slot_t] of slot_state_t;
  queue: array [index_t] of entry_t;
  count: count_t;

  -- lane
  lane: array [slot_t] of lane_slot_t;
  lane_active: boolean;
  pass: pass_t;

  -- bank
  tokens: array [index_t] of token_t;
  token_count: count_t;
  residual: array [window_t] of array [slot_t] of term_t;

  -- controller intent
  control: array [slot_t] of control_t;

-- terms
procedure clear_term(var term: term_t);
begin
  term.present := false;
  undefine term.replica;
end;

function same_term(a: term_t; b: term_t): boolean;
begin
  if a.present != b.present then
    return false;
  end;
  return !a.present | a.replica = b.replica;
end;

-- residual of the job's slot after the job
function after(entry: entry_t): term_t;
var
  term: term_t;
begin
  if entry.subtract & !entry.intent.replica.zero then
    term := entry.intent;
  else
    clear_term(term);
  end;
  return term;
end;

-- ageing
procedure age(var value: age_t);
begin
  if value < OLD then
    value := value + 1;
  end;
end;

procedure age_replica(var replica: replica_t; decode: boolean);
begin
  if decode then
    age(replica.decode);
  else
    age(replica.params);
  end;
end;

procedure age_term(var term: term_t; decode: boolean);
begin
  if term.present then
    age_replica(term.replica, decode);
  end;
end;

-- a new decode or a new descriptor makes every copy held so far one step older
procedure age_slot(s: slot_t; decode: boolean);
begin
  for b: buffer_t do
    if decode & !isundefined(lane[s].content[b].decode) then
      age(lane[s].content[b].decode);
    end;
  end;
  if !decode then
    age(lane[s].new_params);
    age(lane[s].current_params);
  end;

  age_term(control[s].committed, decode);
  for w: window_t do
    age_term(control[s].intended[w], decode);
    age_term(residual[w][s], decode);
  end;

  for i: index_t do
    if i < count & queue[i].slot = s then
      age_term(queue[i].intent, decode);
    end;
    if i < token_count & tokens[i].slot = s then
      age_replica(tokens[i].replica, decode);
    end;
  end;
  if lane_active & pass.slot = s then
    age_term(pass.replica, decode);
  end;
end;

-- scheduler procedures
function slot_busy(s: slot_t): boolean;
begin
  return slot_state[s].fill = InUse
       | exists i: index_t do i < count & queue[i].slot = s end;
end;

function llr_held(s: slot_t): boolean;
begin
  return slot_state[s].fill = Complete | slot_state[s].fill = InUse;
end;

function eligible(i: index_t): boolean;
begin
  if queue[i].state != Waiting then
    return false;
  end;

  for j: index_t do
    if j < i & queue[j].slot = queue[i].slot then
      return false;
    end;
  end;

  if queue[i].subtract then
    return slot_state[queue[i].slot].fill != Empty;
  end;
  return true;
end;

-- oldest eligible add-back, else oldest eligible subtract
function pick(): pick_t;
begin
  for i: index_t do
    if i < count & !queue[i].subtract & eligible(i) then
      return i;
    end;
  end;

  for i: index_t do
    if i < count & queue[i].subtract & eligible(i) then
      return i;
    end;
  end;
  return -1;
end;

function running_entry(): pick_t;
begin
  for i: index_t do
    if i < count & queue[i].state = Running then
      return i;
    end;
  end;
  return -1;
end;

-- unfinished jobs end in pass order, which is not write order
function oldest_finishing(): pick_t;
begin
  for i: index_t do
    if i < count & queue[i].state = Finishing & queue[i].pass_order = 0 then
      return i;
    end;
  end;
  return -1;
end;

function finishing_count(): count_t;
var
  total: count_t;
begin
  total := 0;
  for i: index_t do
    if i < count & queue[i].state = Finishing then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure add_entry(entry: entry_t);
begin
  queue[count] := entry;
  count := count + 1;
end;

procedure remove_entry(index: index_t);
begin
  for i: index_t do
    if i >= index & i < count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

-- job end and commit
procedure finish(index: index_t);
var
  s: slot_t;
begin
  s := queue[index].slot;
  assert same_term(residual[loaded][s], after(queue[index]))
    "residual after a job differs from the controller's intent";

  if queue[index].state = Finishing then
    for i: index_t do
      if i < count & queue[i].state = Finishing & i != index then
        queue[i].pass_order := queue[i].pass_order - 1;
      end;
    end;
  end;

  if queue[index].subtract & queue[index].last then
    assert !(lane_active & pass.slot = s) "commit under a running pass of its slot";
    lane[s].current_params := lane[s].new_params;
    slot_state[s].current := 1 - slot_state[s].current;
    slot_state[s].valid := true;
    slot_state[s].fill := Empty;
    undefine lane[s].content[1 - slot_state[s].current];
  end;

  remove_entry(index);
end;

-- controller procedures
procedure start_decode(s: slot_t; zero: boolean);
begin
  age_slot(s, true);
  control[s].phase := Decoding;
  control[s].llr_sent := false;
  control[s].zero := zero;
  for w: window_t do
    control[s].subtracted[w] := false;
  end;
end;

function restored_before_decode(s: slot_t): boolean;
begin
  return forall w: window_t do
           control[s].subtracted[w] | !control[s].restore_due[w]
         end;
end;

function nothing_subtracted(s: slot_t): boolean;
begin
  return forall w: window_t do !control[s].subtracted[w] end;
end;

function window_left(s: slot_t): boolean;
begin
  return exists w: window_t do w != loaded & !control[s].subtracted[w] end;
end;

-- descriptor and LLR ports
procedure take_descriptor(s: slot_t; zero: boolean);
begin
  assert !(lane_active & pass.slot = s) "descriptor written under a running pass of its slot";
  age_slot(s, false);
  lane[s].new_params := 0;
  slot_state[s].fill := Empty;
  undefine lane[s].content[1 - slot_state[s].current];
  start_decode(s, zero);
end;

procedure take_llr(s: slot_t);
var
  target: buffer_t;
begin
  target := 1 - slot_state[s].current;
  assert !(lane_active & pass.slot = s & pass.buffer = target)
    "LLRs written into a buffer that a pass reads";

  lane[s].content[target].decode := 0;
  lane[s].content[target].zero := control[s].zero;
  slot_state[s].fill := Complete;
  control[s].llr_sent := true;
end;

ruleset first: window_t do
  startstate "reset"
  begin
    desc_valid := false;
    undefine desc_slot;
    llr_valid := false;
    undefine llr_slot;
    read_open := false;
    unload_requested := false;
    loaded := first;
    draining := false;

    for s: slot_t do
      slot_state[s].current := 0;
      slot_state[s].valid := false;
      slot_state[s].fill := Empty;

      lane[s].new_params := OLD;
      lane[s].current_params := OLD;
      undefine lane[s].content;

      control[s].phase := Fresh;
      undefine control[s].llr_sent;
      undefine control[s].zero;
      undefine control[s].subtracted;
      clear_term(control[s].committed);
      for w: window_t do
        clear_term(control[s].intended[w]);
        control[s].restore_due[w] := false;
        clear_term(residual[w][s]);
      end;
    end;

    undefine queue;
    count := 0;
    lane_active := false;
    undefine pass;
    undefine tokens;
    token_count := 0;
  end;
end;

-- gateway controller

ruleset s: slot_t do

  -- a packet with no LLR words gives a buffer of length zero
  ruleset zero: boolean do
    rule "descriptor offered"
      !draining
      & !desc_valid
      & (control[s].phase = Fresh
         | control[s].phase = Decoded
         | (control[s].phase = Decoding & !nothing_subtracted(s)))
    ==>
    begin
      if slot_busy(s) then
        desc_valid := true;
        desc_slot := s;
      else
        take_descriptor(s, zero);
      end;
    end;
  end;

  rule "next decode with the same descriptor"
    !draining
    & control[s].phase = Decoded
    & control[s].llr_sent
    & !(desc_valid & desc_slot = s)
  ==>
  begin
    start_decode(s, control[s].zero);
  end;

  rule "LLR transfer offered"
    !llr_valid
    & (control[s].phase = Decoding | control[s].phase = Decoded)
    & !control[s].llr_sent
  ==>
  begin
    if llr_held(s) then
      llr_valid := true;
      llr_slot := s;
    else
      take_llr(s);
    end;
  end;

  ruleset last: boolean do
    rule "subtract written"
      !draining
      & control[s].phase = Decoding
      & !unload_requested
      & count < QUEUE_DEPTH
      & !control[s].subtracted[loaded]
      & restored_before_decode(s)
      & (last | window_left(s))
    ==>
    var
      entry: entry_t;
    begin
      entry.state := Waiting;
      entry.slot := s;
      entry.subtract := true;
      entry.last := last;
      entry.marked := false;
      entry.before_read := false;
      entry.intent.present := true;
      entry.intent.replica.params := 0;
      entry.intent.replica.decode := 0;
      entry.intent.replica.zero := control[s].zero;
      add_entry(entry);

      control[s].subtracted[loaded] := true;
      control[s].intended[loaded] := after(entry);
      control[s].restore_due[loaded] := true;
      if last then
        control[s].committed := entry.intent;
        control[s].phase := Decoded;
        undefine control[s].subtracted;
      end;
    end;
  end;

  rule "add-back written"
    !draining
    & !unload_requested
    & count < QUEUE_DEPTH
    & control[s].restore_due[loaded]
    & (control[s].phase = Decoded
       | (control[s].phase = Decoding & nothing_subtracted(s)))
  ==>
  var
    entry: entry_t;
  begin
    entry.state := Waiting;
    entry.slot := s;
    entry.subtract := false;
    entry.last := false;
    entry.marked := false;
    entry.before_read := false;
    entry.intent := control[s].committed;
    add_entry(entry);

    clear_term(control[s].intended[loaded]);
    control[s].restore_due[loaded] := false;
  end;

  -- current buffer not valid yet, so the pass is empty
  rule "add-back before the first commit"
    !draining
    & !unload_requested
    & count < QUEUE_DEPTH
    & control[s].phase = Fresh
    & !exists i: index_t do i < count & queue[i].slot = s end
  ==>
  var
    entry: entry_t;
  begin
    entry.state := Waiting;
    entry.slot := s;
    entry.subtract := false;
    entry.last := false;
    entry.marked := false;
    entry.before_read := false;
    clear_term(entry.intent);
    add_entry(entry);
  end;

end;

rule "read pass opened"
  !draining
  & !read_open
==>
begin
  read_open := true;

  -- scheduler marks
  for i: index_t do
    if i < count & !queue[i].subtract then
      queue[i].marked := true;
    end;
  end;

  -- every add-back written so far, as the controller sees it
  for i: index_t do
    if i < count & !queue[i].subtract then
      queue[i].before_read := true;
    end;
    if i < token_count & !tokens[i].subtract then
      tokens[i].before_read := true;
    end;
  end;
end;

rule "read pass closed"
  !draining
  & read_open
==>
begin
  read_open := false;
  for i: index_t do
    if i < count then
      queue[i].marked := false;
      queue[i].before_read := false;
    end;
  end;
  for i: index_t do
    if i < token_count then
      tokens[i].before_read := false;
    end;
  end;
end;

rule "unload requested"
  !draining
  & !unload_requested
==>
begin
  unload_requested := true;
end;

-- From here on the controller only sends the LLRs it owes, and every job
-- must finish. A job stuck in this mode shows up as a deadlock.
rule "controller stops writing jobs"
  !draining
==>
begin
  draining := true;
end;

rule "controller resumes"
  draining
  & count = 0
==>
begin
  draining := false;
end;

-- scheduler

ruleset zero: boolean do
  rule "held descriptor taken"
    desc_valid
    & !slot_busy(desc_slot)
  ==>
  begin
    take_descriptor(desc_slot, zero);
    desc_valid := false;
    undefine desc_slot;
  end;
end;

rule "held LLR transfer taken"
  llr_valid
  & !llr_held(llr_slot)
==>
begin
  take_llr(llr_slot);
  llr_valid := false;
  undefine llr_slot;
end;

rule "job started"
  running_entry() = -1
  & pick() != -1
==>
var
  index: index_t;
  s: slot_t;
  buffer: buffer_t;
  use: boolean;
  params: age_t;
begin
  index := pick();
  s := queue[index].slot;
  for j: index_t do
    assert !(j < index & queue[j].slot = s & queue[j].state = Waiting)
      "jobs of one slot started out of write order";
    assert !(j < index & queue[j].slot = s & queue[j].state != Waiting)
      "job started before the previous job of its slot finished";
  end;

  if queue[index].subtract then
    slot_state[s].fill := InUse;
    buffer := 1 - slot_state[s].current;
    use := true;
    params := lane[s].new_params;
  else
    buffer := slot_state[s].current;
    use := slot_state[s].valid;
    params := lane[s].current_params;
  end;
  queue[index].state := Running;

  -- lane latches the pass
  assert !lane_active "job start while the lane runs a pass";
  lane_active := true;
  pass.slot := s;
  pass.buffer := buffer;
  pass.subtract := queue[index].subtract;
  if use then
    pass.replica.present := true;
    pass.replica.replica.params := params;
    pass.replica.replica.decode := lane[s].content[buffer].decode;
    pass.replica.replica.zero := lane[s].content[buffer].zero;
  else
    clear_term(pass.replica);
  end;
  assert same_term(pass.replica, queue[index].intent)
    "pass applies another replica than the controller wrote the job for";
end;

-- lane

rule "pass ended"
  lane_active
==>
var
  ended: pass_t;
  index: pick_t;
begin
  ended := pass;
  lane_active := false;
  undefine pass;

  -- scheduler
  index := running_entry();
  assert index != -1 "pass end with no job running";
  if !ended.replica.present | ended.replica.replica.zero then
    finish(index);
  else
    queue[index].pass_order := finishing_count();
    queue[index].state := Finishing;
    assert token_count < QUEUE_DEPTH "more passes in flight than queue entries";
    tokens[token_count].slot := ended.slot;
    tokens[token_count].subtract := ended.subtract;
    tokens[token_count].replica := ended.replica.replica;
    tokens[token_count].before_read := queue[index].before_read;
    token_count := token_count + 1;
  end;
end;

-- bank

rule "last update written"
  token_count > 0
==>
var
  token: token_t;
  index: pick_t;
begin
  token := tokens[0];
  for i: index_t do
    if i < token_count - 1 then
      tokens[i] := tokens[i + 1];
    end;
  end;
  token_count := token_count - 1;
  undefine tokens[token_count];

  alias term: residual[loaded][token.slot] do
    if token.subtract then
      assert !term.present "subtract over a replica still in the window";
      term.present := true;
      term.replica := token.replica;
    else
      assert term.present & term.replica = token.replica
        "add-back of a replica that is not in the window";
      clear_term(term);
    end;
  end;

  -- scheduler
  index := oldest_finishing();
  assert index != -1 "last update written with no job finishing";
  assert queue[index].slot = token.slot "last updates out of pass order";
  finish(index);
end;

rule "unload started"
  unload_requested
  & count = 0
==>
var
  next: window_t;
begin
  assert token_count = 0 "unload ahead of updates in flight";
  for s: slot_t do
    assert same_term(residual[loaded][s], control[s].intended[loaded])
      "unloaded window differs from the controller's intent";
  end;

  for w: window_t do
    if w != loaded then
      next := w;
    end;
  end;
  loaded := next;
  unload_requested := false;
end;

-- properties

invariant "read sees every add-back written before the pass opened"
  (read_open & !exists i: index_t do i < count & queue[i].marked end)
  -> (forall i: index_t do
        !(i < count & queue[i].before_read & queue[i].state != Finishing)
      end
      & forall i: index_t do
          !(i < token_count & tokens[i].before_read)
        end);

invariant "quiet slot holds the intended residual"
  forall s: slot_t do
    (!exists i: index_t do i < count & queue[i].slot = s end
     & !exists i: index_t do i < token_count & tokens[i].slot = s end)
    -> forall w: window_t do
         same_term(residual[w][s], control[s].intended[w])
       end
  end;

-- review cases the state space must reach
cover "second window of a packet waits with the new buffer in use"
  exists s: slot_t do
    slot_state[s].fill = InUse
    & !exists i: index_t do i < count & queue[i].slot = s end
  end;

cover "add-back written behind a subtract of its slot"
  exists i: index_t do
    exists j: index_t do
      i < j & j < count
      & queue[i].slot = queue[j].slot
      & queue[i].subtract & queue[i].state = Waiting
      & !queue[j].subtract
    end
  end;

cover "subtract written before its LLRs"
  exists i: index_t do
    i < count & queue[i].subtract & slot_state[queue[i].slot].fill = Empty
  end;

cover "add-back after a descriptor update"
  lane_active & !pass.subtract & pass.replica.present
  & lane[pass.slot].new_params != lane[pass.slot].current_params;

cover "empty subtract pass with the last-window flag"
  lane_active & pass.subtract & pass.replica.replica.zero
  & exists i: index_t do i < count & queue[i].state = Running & queue[i].last end;

cover "add-back of a slot with no valid replica"
  lane_active & !pass.replica.present;

cover "read pass waits for a marked add-back"
  read_open & exists i: index_t do i < count & queue[i].marked end;

cover "read pass waits on an add-back behind a subtract without LLRs"
  read_open
  & exists i: index_t do
      exists j: index_t do
        i < j & j < count
        & queue[i].slot = queue[j].slot
        & queue[i].subtract & slot_state[queue[i].slot].fill = Empty
        & queue[j].marked
      end
    end;

cover "descriptor held"
  desc_valid;

cover "LLR transfer held"
  llr_valid;

-- one unfinished job per slot at most, so SLOTS bounds the passes in flight
cover "every slot has a pass in flight"
  token_count = SLOTS;

cover "jobs finish out of write order"
  exists i: index_t do
    exists j: index_t do
      i < j & j < count
      & queue[i].state = Finishing & queue[j].state = Finishing
      & queue[j].pass_order < queue[i].pass_order
    end
  end;
