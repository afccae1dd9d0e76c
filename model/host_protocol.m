-- Host protocol model

const
  ADDRESSES : 2;
  LINES : 3;
  BYTES : 2;
  TRACKER_ENTRIES : 2;
  GRANTS : 3;
  LINK_RESETS : 1;

  -- D2H credits that the controller advertises
  REQUEST_CREDITS : 2;
  DATA_CREDITS : 2;
  RESPONSE_CREDITS : 1;

  -- H2D credits that the block returns
  SNOOP_CREDITS : 2;
  H2D_RESPONSE_CREDITS : 4;
  H2D_DATA_CREDITS : 2;

  -- A write needs this many data credits, so one is left for snoop data.
  WRITE_DATA_CREDITS : 2;

  -- Answer RspIHitI to a snoop that finds only an already voided write.
  VOIDED_WRITE_IS_INVALID : true;

  -- Keep a merged line that a held snoop waits for from issuing its write.
  -- Without it the write wins the race and the held snoop never completes.
  HELD_SNOOP_BLOCKS_WRITE : true;

type
  Address : 0..ADDRESSES-1;
  LineIndex : 0..LINES-1;
  ByteIndex : 0..BYTES-1;
  Version : 0..GRANTS;
  Sequence : 1..GRANTS;
  Bytes : array [ByteIndex] of Version;
  Mask : array [ByteIndex] of boolean;

  LineState : enum { FREE, PARKED, WAIT_RDOWN, OWN_WAIT, MERGED, WRITE_PEND };
  WriteKind : enum { ITOMWR, DIRTYEVICT };

  BufferLine : record
    state : LineState;
    address : Address;
    sequence : Sequence;
    mask : Mask;
    data : Bytes;
    go : boolean;
    filled : boolean;
    kind : WriteKind;
    voided : boolean;
  end;

  -- Host view of one CQID
  RequestState : enum { IDLE, RDOWN_SENT, RDOWN_TAKEN, WRITE_SENT, WRITE_TAKEN, WRITE_DONE };
  Completion : enum { NO_COMPLETION, PULL, DROP };

  HostEntry : record
    request : RequestState;
    address : Address;
    go_in_flight : boolean;
    error_in_flight : boolean;
    data_in_flight : boolean;
    h2d_data : Bytes;
    write_data : Bytes;
    write_voided : boolean;
    completion : Completion;
  end;

  SnoopState : enum { NO_SNOOP, AT_BLOCK, WAITING, ANSWERED_INVALID, ANSWERED_FORWARD };
  Snoop : record
    state : SnoopState;
    data : Bytes;
  end;

  Owner : enum { MEMORY, BLOCK, OTHER };

var
  line : array [LineIndex] of BufferLine;
  host : array [LineIndex] of HostEntry;
  snoop : array [Address] of Snoop;
  owner : array [Address] of Owner;
  memory : array [Address] of Bytes;
  newest : array [Address] of Bytes;
  request_credits : 0..REQUEST_CREDITS;
  data_credits : 0..DATA_CREDITS;
  response_credits : 0..RESPONSE_CREDITS;
  grants : 0..GRANTS;
  link_resets : 0..LINK_RESETS;

-- Line queries

function live(i : LineIndex) : boolean;
begin
  return line[i].state != FREE;
end;

function older_state(s : LineState) : boolean;
begin
  return s = OWN_WAIT | s = MERGED | s = WRITE_PEND;
end;

function newer_state(s : LineState) : boolean;
begin
  return s = PARKED | s = WAIT_RDOWN;
end;

function has_older(a : Address) : boolean;
begin
  return exists i : LineIndex do live(i) & line[i].address = a & older_state(line[i].state) endexists;
end;

function own_wait_count() : 0..LINES;
var count : 0..LINES;
begin
  count := 0;
  for i : LineIndex do
    if line[i].state = OWN_WAIT then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_line_exists() : boolean;
begin
  return exists i : LineIndex do line[i].state = FREE endexists;
end;

function full(m : Mask) : boolean;
begin
  return forall b : ByteIndex do m[b] endforall;
end;

-- A line is ready when it may make its request now
function ready(i : LineIndex) : boolean;
begin
  if line[i].state = MERGED then
    return !HELD_SNOOP_BLOCKS_WRITE | snoop[line[i].address].state != WAITING;
  endif;
  if newer_state(line[i].state) then
    return !has_older(line[i].address);
  endif;
  return false;
end;

-- Requests leave in grant order
function head(i : LineIndex) : boolean;
begin
  return ready(i) & forall j : LineIndex do j = i | !ready(j) | line[j].sequence > line[i].sequence endforall;
end;

function any_ready() : boolean;
begin
  return exists i : LineIndex do ready(i) endexists;
end;

function block_owns(i : LineIndex) : boolean;
begin
  if line[i].state = OWN_WAIT then
    return line[i].go;
  endif;
  if line[i].state = MERGED then
    return true;
  endif;
  if line[i].state = WRITE_PEND & line[i].kind = DIRTYEVICT then
    return !line[i].voided & host[i].request != WRITE_DONE;
  endif;
  return false;
end;

-- Host queries

function any_snoop_pending() : boolean;
begin
  return exists a : Address do snoop[a].state != NO_SNOOP endexists;
end;

function snoops_outstanding() : 0..ADDRESSES;
var count : 0..ADDRESSES;
begin
  count := 0;
  for a : Address do
    if snoop[a].state != NO_SNOOP then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function h2d_responses_in_flight() : 0..2*LINES;
var count : 0..2*LINES;
begin
  count := 0;
  for i : LineIndex do
    if host[i].go_in_flight | host[i].error_in_flight | host[i].completion != NO_COMPLETION then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function h2d_data_in_flight() : 0..LINES;
var count : 0..LINES;
begin
  count := 0;
  for i : LineIndex do
    if host[i].data_in_flight then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function go_unseen(a : Address) : boolean;
begin
  return exists i : LineIndex do
    host[i].request != IDLE & host[i].address = a & (host[i].request = RDOWN_SENT | host[i].go_in_flight)
  endexists;
end;

function quiescent() : boolean;
begin
  return (forall i : LineIndex do line[i].state = FREE & host[i].request = IDLE endforall)
       & !any_snoop_pending();
end;

-- Memory updates

procedure write_memory(a : Address; d : Bytes);
begin
  for b : ByteIndex do
    assert d[b] >= memory[a][b] "older bytes written over newer ones";
  endfor;
  memory[a] := d;
end;

procedure clear_line(i : LineIndex);
begin
  undefine line[i];
  line[i].state := FREE;
end;

procedure clear_host(i : LineIndex);
begin
  undefine host[i];
  host[i].request := IDLE;
  host[i].go_in_flight := false;
  host[i].error_in_flight := false;
  host[i].data_in_flight := false;
  host[i].completion := NO_COMPLETION;
end;

procedure clear_snoop(a : Address);
begin
  undefine snoop[a];
  snoop[a].state := NO_SNOOP;
end;

-- Requests and writes

procedure issue_write(i : LineIndex);
begin
  assert !exists j : LineIndex do j != i & live(j) & line[j].address = line[i].address
                                  & older_state(line[j].state) endexists
    "two requests of one address outstanding";
  if line[i].state = MERGED then
    line[i].kind := DIRTYEVICT;
  else
    line[i].kind := ITOMWR;
  endif;
  line[i].state := WRITE_PEND;
  line[i].voided := false;
  undefine line[i].go;
  undefine line[i].filled;
  request_credits := request_credits - 1;
  data_credits := data_credits - 1;
  host[i].request := WRITE_SENT;
  host[i].address := line[i].address;
  host[i].write_data := line[i].data;
  host[i].write_voided := false;
end;

procedure issue_rdown(i : LineIndex);
begin
  assert !has_older(line[i].address) "two requests of one address outstanding";
  line[i].state := OWN_WAIT;
  line[i].go := false;
  line[i].filled := false;
  request_credits := request_credits - 1;
  host[i].request := RDOWN_SENT;
  host[i].address := line[i].address;
end;

function can_write() : boolean;
begin
  return request_credits >= 1 & data_credits >= WRITE_DATA_CREDITS;
end;

-- Granted lines from the ports

ruleset a : Address; first : boolean; second : boolean do
  rule "grant line"
    grants < GRANTS & (first | second) & free_line_exists()
    & ((first & second) | own_wait_count() < TRACKER_ENTRIES)
  ==>
  var
    version : Version;
    mask : Mask;
    target : LineIndex;
    found : boolean;
  begin
    grants := grants + 1;
    version := grants;
    mask[0] := first;
    mask[1] := second;
    for b : ByteIndex do
      if mask[b] then
        newest[a][b] := version;
      endif;
    endfor;

    -- merge into a matching line
    found := false;
    for i : LineIndex do
      if live(i) & line[i].address = a & line[i].state != WRITE_PEND then
        assert !found "two mergeable lines for one address";
        found := true;
        target := i;
      endif;
    endfor;
    if found then
      for b : ByteIndex do
        if mask[b] then
          line[target].data[b] := version;
          line[target].mask[b] := true;
        endif;
      endfor;
      if line[target].state = WAIT_RDOWN & full(line[target].mask) then
        line[target].state := PARKED;
      endif;
    else

      -- allocate a free line
      found := false;
      for i : LineIndex do
        if !found & line[i].state = FREE then
          found := true;
          target := i;
        endif;
      endfor;
      line[target].address := a;
      line[target].sequence := version;
      line[target].mask := mask;
      for b : ByteIndex do
        if mask[b] then
          line[target].data[b] := version;
        endif;
      endfor;
      if full(mask) then
        line[target].state := PARKED;
      else
        line[target].state := WAIT_RDOWN;
      endif;

      -- issue a full line at once
      if full(mask) & head(target) & can_write() then
        issue_write(target);
      endif;
    endif;
  end;
endruleset;

ruleset i : LineIndex do
  rule "issue request"
    head(i)
    & ((line[i].state = WAIT_RDOWN & request_credits >= 1 & own_wait_count() < TRACKER_ENTRIES)
       | (line[i].state != WAIT_RDOWN & can_write()))
  ==>
  begin
    if line[i].state = WAIT_RDOWN then
      issue_rdown(i);
    else
      issue_write(i);
    endif;
  end;
endruleset;

-- H2D messages at the block

ruleset i : LineIndex do
  rule "block takes GO"
    host[i].go_in_flight
  ==>
  begin
    assert line[i].state = OWN_WAIT & !line[i].go "unexpected GO";
    host[i].go_in_flight := false;
    line[i].go := true;
    if line[i].filled then
      line[i].state := MERGED;
    endif;
    if !host[i].data_in_flight then
      clear_host(i);
    endif;
  end;

  rule "block takes H2D data"
    host[i].data_in_flight
  ==>
  begin
    assert line[i].state = OWN_WAIT & !line[i].filled "unexpected H2D data";
    host[i].data_in_flight := false;
    for b : ByteIndex do
      if !line[i].mask[b] then
        line[i].data[b] := host[i].h2d_data[b];
      endif;
    endfor;
    line[i].filled := true;
    if line[i].go then
      line[i].state := MERGED;
    endif;
    if !host[i].go_in_flight then
      clear_host(i);
    endif;
  end;

  rule "block takes GO_Err"
    host[i].error_in_flight
  ==>
  begin
    assert line[i].state = OWN_WAIT & !line[i].go & !line[i].filled "unexpected GO_Err";

    -- The port bytes of a failed RdOwn are lost by definition.
    for b : ByteIndex do
      if line[i].mask[b] then
        newest[line[i].address][b] := memory[line[i].address][b];
      endif;
    endfor;
    clear_line(i);
    clear_host(i);
  end;

  rule "block takes write completion"
    host[i].completion != NO_COMPLETION
  ==>
  begin
    assert line[i].state = WRITE_PEND "unexpected write completion";
    clear_line(i);
    clear_host(i);
  end;
endruleset;

-- Snoops at the block

procedure forward(a : Address; i : LineIndex);
begin
  assert block_owns(i) | (line[i].state = WRITE_PEND & !line[i].voided)
    "data forwarded that the block does not hold";
  assert owner[a] != OTHER | (line[i].state = WRITE_PEND & line[i].kind = ITOMWR)
    "forward while another agent owns the line";
  assert line[i].state != OWN_WAIT | line[i].filled "forward before the line has its data";
  response_credits := response_credits - 1;
  data_credits := data_credits - 1;
  snoop[a].data := line[i].data;
  snoop[a].state := ANSWERED_FORWARD;
end;

procedure answer_invalid(a : Address);
begin
  response_credits := response_credits - 1;
  snoop[a].state := ANSWERED_INVALID;
end;

-- Older line that a snoop of an address meets
function snoop_kind(a : Address) : 0..3;
begin
  for i : LineIndex do
    if live(i) & line[i].address = a then
      if line[i].state = OWN_WAIT & line[i].go then
        return 1;
      elsif line[i].state = MERGED then
        return 2;
      elsif line[i].state = WRITE_PEND & (!VOIDED_WRITE_IS_INVALID | !line[i].voided) then
        return 3;
      endif;
    endif;
  endfor;
  return 0;
end;

function snoop_target(a : Address) : LineIndex;
begin
  for i : LineIndex do
    if live(i) & line[i].address = a & older_state(line[i].state) then
      return i;
    endif;
  endfor;
  error "snoop target missing";
end;

ruleset a : Address do
  rule "block answers snoop invalid"
    snoop[a].state = AT_BLOCK & snoop_kind(a) = 0 & response_credits >= 1
  ==>
  begin
    answer_invalid(a);
  end;

  rule "block holds snoop for H2D data"
    snoop[a].state = AT_BLOCK & snoop_kind(a) = 1
  ==>
  begin
    snoop[a].state := WAITING;
  end;

  rule "block forwards line to snoop"
    snoop[a].state = AT_BLOCK & snoop_kind(a) >= 2 & response_credits >= 1 & data_credits >= 1
  ==>
  var target : LineIndex;
  begin
    target := snoop_target(a);
    forward(a, target);
    if line[target].state = MERGED then
      clear_line(target);
    else
      line[target].voided := true;
      if host[target].request != WRITE_DONE then
        host[target].write_voided := true;
      endif;
    endif;
  end;

  rule "block forwards merged line to waiting snoop"
    snoop[a].state = WAITING & response_credits >= 1 & data_credits >= 1
    & exists i : LineIndex do line[i].state = MERGED & line[i].address = a endexists
  ==>
  begin
    for i : LineIndex do
      if line[i].state = MERGED & line[i].address = a then
        forward(a, i);
        clear_line(i);
      endif;
    endfor;
  end;
endruleset;

-- Host and controller

ruleset i : LineIndex; granted : boolean do
  rule "host answers RdOwn"
    host[i].request = RDOWN_SENT
    & snoop[host[i].address].state = NO_SNOOP
    & h2d_responses_in_flight() < H2D_RESPONSE_CREDITS
    & (!granted | h2d_data_in_flight() < H2D_DATA_CREDITS)
  ==>
  var a : Address;
  begin
    a := host[i].address;
    request_credits := request_credits + 1;
    if granted then
      assert owner[a] != BLOCK "RdOwn for a line the block owns";
      owner[a] := BLOCK;
      host[i].request := RDOWN_TAKEN;
      host[i].h2d_data := memory[a];
      host[i].go_in_flight := true;
      host[i].data_in_flight := true;
    else
      host[i].request := RDOWN_TAKEN;
      host[i].error_in_flight := true;
    endif;
  end;
endruleset;

ruleset i : LineIndex do
  rule "host takes write request"
    host[i].request = WRITE_SENT
  ==>
  begin
    request_credits := request_credits + 1;
    host[i].request := WRITE_TAKEN;
  end;

  -- The host withholds every write pull while a snoop is unanswered.
  rule "host pulls write"
    host[i].request = WRITE_TAKEN & !any_snoop_pending()
    & h2d_responses_in_flight() < H2D_RESPONSE_CREDITS
  ==>
  var a : Address;
  begin
    a := host[i].address;
    data_credits := data_credits + 1;
    host[i].request := WRITE_DONE;
    if host[i].write_voided then
      host[i].completion := DROP;
    else
      if line[i].kind = DIRTYEVICT then
        assert owner[a] = BLOCK "write-back of a line the block does not own";
      endif;
      write_memory(a, host[i].write_data);
      owner[a] := MEMORY;
      host[i].completion := PULL;
    endif;
  end;
endruleset;

ruleset a : Address do
  -- A GO is never overtaken by a later snoop of its address.
  rule "host snoops"
    snoop[a].state = NO_SNOOP & snoops_outstanding() < SNOOP_CREDITS & !go_unseen(a)
  ==>
  begin
    snoop[a].state := AT_BLOCK;
  end;

  rule "host takes snoop answer"
    snoop[a].state = ANSWERED_INVALID | snoop[a].state = ANSWERED_FORWARD
  ==>
  begin
    response_credits := response_credits + 1;
    if snoop[a].state = ANSWERED_FORWARD then
      data_credits := data_credits + 1;
      write_memory(a, snoop[a].data);
    else
      assert owner[a] != BLOCK "RspIHitI from the owner";
    endif;
    owner[a] := OTHER;
    clear_snoop(a);
  end;
endruleset;

-- Core reset, also a link reset

rule "link reset"
  link_resets < LINK_RESETS
==>
begin
  link_resets := link_resets + 1;
  for i : LineIndex do
    clear_line(i);
    clear_host(i);
  endfor;
  for a : Address do
    clear_snoop(a);
    if owner[a] = BLOCK then
      owner[a] := MEMORY;
    endif;
    newest[a] := memory[a];
  endfor;
  request_credits := REQUEST_CREDITS;
  data_credits := DATA_CREDITS;
  response_credits := RESPONSE_CREDITS;
end;

startstate "idle link"
begin
  for i : LineIndex do
    clear_line(i);
    clear_host(i);
  endfor;
  for a : Address do
    clear_snoop(a);
    owner[a] := MEMORY;
    for b : ByteIndex do
      memory[a][b] := 0;
      newest[a][b] := 0;
    endfor;
  endfor;
  request_credits := REQUEST_CREDITS;
  data_credits := DATA_CREDITS;
  response_credits := RESPONSE_CREDITS;
  grants := 0;
  link_resets := 0;
end;

-- Ownership

invariant "one owning line per address"
  forall a : Address do
    forall i : LineIndex do forall j : LineIndex do
      i = j | !live(i) | !live(j) | line[i].address != a | line[j].address != a
      | !older_state(line[i].state) | !older_state(line[j].state)
    endforall endforall
  endforall;

invariant "never two owners"
  forall i : LineIndex do
    !live(i) | !block_owns(i) | owner[line[i].address] = BLOCK
  endforall;

-- Order

invariant "one newer line per address"
  forall i : LineIndex do forall j : LineIndex do
    i = j | !live(i) | !live(j) | line[i].address != line[j].address
    | !newer_state(line[i].state) | !newer_state(line[j].state)
  endforall endforall;

invariant "tracker limit"
  own_wait_count() <= TRACKER_ENTRIES;

invariant "credits never negative or above the advertised count"
  request_credits <= REQUEST_CREDITS & data_credits <= DATA_CREDITS & response_credits <= RESPONSE_CREDITS;

-- Data

invariant "memory ends with the newest bytes"
  quiescent() -> forall a : Address do forall b : ByteIndex do
    memory[a][b] = newest[a][b]
  endforall endforall;

-- Deadlock

liveness "every line and snoop completes"
  quiescent();
