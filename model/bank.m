-- Bank pipeline from the request register to the bank write, cycle by cycle

const
  ROWS: 2;

  -- two-bit signed samples saturate like the 16-bit ones
  LOW: -2;
  HIGH: 1;

type
  row_t: scalarset(ROWS);
  value_t: LOW..HIGH;
  wide_t: 2*LOW..2*HIGH;
  kind_t: enum { Update, Write, Read };
  age_t: 1..2;

  op_t: record
    kind: kind_t;
    row: row_t;
    data: value_t;
    expect: value_t;
  end;

  -- E2
  request_t: record
    valid: boolean;
    op: op_t;
  end;

  -- E3, with the macro's output in the cycle after it
  address_t: record
    valid: boolean;
    op: op_t;
    read: value_t;
  end;

  -- E4, with the registered compares
  readout_t: record
    valid: boolean;
    op: op_t;
    read: value_t;
    hit_sum: boolean;
    hit_first: boolean;
    hit_second: boolean;
  end;

  -- E5, written at E6
  sum_t: record
    valid: boolean;
    row: row_t;
    write: boolean;
    value: value_t;
  end;

  history_t: record
    valid: boolean;
    row: row_t;
    value: value_t;
  end;

var
  request: request_t;
  address: address_t;
  readout: readout_t;
  sum: sum_t;
  history: array [age_t] of history_t;
  memory: array [row_t] of value_t;

  -- rows after every request so far, applied in E2 order
  reference: array [row_t] of value_t;

function saturate(value: wide_t): value_t;
begin
  if value > HIGH then
    return HIGH;
  elsif value < LOW then
    return LOW;
  end;
  return value;
end;

function apply(op: op_t; old: value_t): value_t;
begin
  switch op.kind
  case Update:
    return saturate(old + op.data);
  case Write:
    return op.data;
  case Read:
    return old;
  end;
end;

procedure clear_request(var stage: request_t);
begin
  stage.valid := false;
  undefine stage.op;
end;

procedure clear_address(var stage: address_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.read;
end;

procedure clear_readout(var stage: readout_t);
begin
  stage.valid := false;
  undefine stage.op;
  undefine stage.read;
  undefine stage.hit_sum;
  undefine stage.hit_first;
  undefine stage.hit_second;
end;

procedure clear_sum(var stage: sum_t);
begin
  stage.valid := false;
  undefine stage.row;
  undefine stage.write;
  undefine stage.value;
end;

procedure clear_history(var stage: history_t);
begin
  stage.valid := false;
  undefine stage.row;
  undefine stage.value;
end;

-- one core_clk edge
procedure edge(incoming: request_t; undefined_read: value_t);
var
  writing: boolean;
  old: value_t;
  next_address: address_t;
  next_readout: readout_t;
  next_sum: sum_t;
begin
  writing := sum.valid & sum.write;

  -- E3: port A samples the row while port B may write it
  if request.valid then
    next_address.valid := true;
    next_address.op := request.op;
    if writing & sum.row = request.op.row then
      next_address.read := undefined_read;
    else
      next_address.read := memory[request.op.row];
    end;
  else
    clear_address(next_address);
  end;

  -- E4: compares against the three older operations
  if address.valid then
    next_readout.valid := true;
    next_readout.op := address.op;
    next_readout.read := address.read;
    next_readout.hit_sum := readout.valid & readout.op.row = address.op.row;
    next_readout.hit_first := sum.valid & sum.row = address.op.row;
    next_readout.hit_second := history[1].valid & history[1].row = address.op.row;
  else
    clear_readout(next_readout);
  end;

  -- E5: youngest match, else read data
  if readout.valid then
    if readout.hit_sum then
      old := sum.value;
    elsif readout.hit_first then
      old := history[1].value;
    elsif readout.hit_second then
      old := history[2].value;
    else
      old := readout.read;
    end;

    next_sum.valid := true;
    next_sum.row := readout.op.row;
    next_sum.write := readout.op.kind != Read;
    next_sum.value := apply(readout.op, old);
    assert next_sum.value = readout.op.expect
      "bank result differs from the requests applied in E2 order";
  else
    clear_sum(next_sum);
  end;

  -- E6: port B write, history shifts
  if writing then
    memory[sum.row] := sum.value;
  end;
  history[2] := history[1];
  if sum.valid then
    history[1].valid := true;
    history[1].row := sum.row;
    history[1].value := sum.value;
  else
    clear_history(history[1]);
  end;

  sum := next_sum;
  readout := next_readout;
  address := next_address;

  -- Forget history that no operation can select any more. The registers
  -- keep it, but carrying it would only multiply the states.
  if !(readout.valid & readout.hit_second) then
    clear_history(history[2]);
  end;
  if !(readout.valid & readout.hit_first) & !address.valid then
    clear_history(history[1]);
  end;

  -- E2: request register, with the result it must give
  request := incoming;
  if incoming.valid then
    request.op.expect := apply(incoming.op, reference[incoming.op.row]);
    reference[incoming.op.row] := request.op.expect;
  end;
end;

function collides(): boolean;
begin
  return request.valid & sum.valid & sum.write & sum.row = request.op.row;
end;

-- Bank contents are not defined after reset. Writes reach every content,
-- so the model starts from zero.
startstate "reset"
begin
  for row: row_t do
    memory[row] := 0;
  end;
  reference := memory;
  clear_request(request);
  clear_address(address);
  clear_readout(readout);
  clear_sum(sum);
  for age: age_t do
    clear_history(history[age]);
  end;
end;

ruleset kind: kind_t; row: row_t; data: value_t; undefined_read: value_t do
  rule "request"
    (kind = Update & (data = -1 | data = 1)
     | kind = Write & (data = LOW | data = HIGH)
     | kind = Read & data = 0)
    & (collides() | undefined_read = 0)
  ==>
  var
    incoming: request_t;
  begin
    incoming.valid := true;
    incoming.op.kind := kind;
    incoming.op.row := row;
    if kind = Read then
      undefine incoming.op.data;
    else
      incoming.op.data := data;
    end;
    edge(incoming, undefined_read);
  end;
end;

ruleset undefined_read: value_t do
  rule "no request"
    collides() | undefined_read = 0
  ==>
  var
    incoming: request_t;
  begin
    clear_request(incoming);
    edge(incoming, undefined_read);
  end;
end;

invariant "idle bank holds the rows applied in E2 order"
  (!request.valid & !address.valid & !readout.valid & !sum.valid)
  -> forall row: row_t do memory[row] = reference[row] end;

-- cases the state space must reach
cover "read and write of one row at one edge"
  request.valid & sum.valid & sum.write & sum.row = request.op.row;

cover "forward from the sum register"
  readout.valid & readout.hit_sum;

cover "forward from history one only"
  readout.valid & readout.hit_first & !readout.hit_sum;

cover "forward from history two only"
  readout.valid & readout.hit_second & !readout.hit_first & !readout.hit_sum;

cover "update saturates"
  request.valid & request.op.kind = Update
  & (request.op.expect = HIGH & request.op.data = 1
     | request.op.expect = LOW & request.op.data = -1)
  & request.op.expect = reference[request.op.row];
