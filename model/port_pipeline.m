-- Port pipeline model

const
  ADDRESSES : 3;
  WAYS : 2;
  BYTES : 2;
  BEATS : 3;
  QUEUE_DEPTH : 2;

  -- Re-read the tag macro for a beat held in L1, so that its tag data
  -- stays current once the inserts ahead of it have left the bypass.
  STALL_REREADS_TAGS : true;

  -- Drop a timeout eviction in L1 whose way holds a line inserted in W or V,
  -- because its timer was raised for the way's previous line.
  TIMEOUT_SKIPS_NEW_LINE : true;

  -- Raise the full flag only when a row turns full, not on every later write of a full row.
  FULL_ON_TRANSITION : true;

type
  Address : 0..ADDRESSES-1;
  Way : 0..WAYS-1;
  ByteIndex : 0..BYTES-1;
  Version : 0..BEATS;
  Row : array [ByteIndex] of boolean;
  Bytes : array [ByteIndex] of Version;

  Operation : enum { EMPTY, BEAT, TIMEOUT, VICTIM };
  Kind : enum { FULL_LINE, PARTIAL_LINE };

  TagView : record
    address : Address;
    valid : boolean;
  end;

  Stage : record
    operation : Operation;
    address : Address;
    mask : Row;
    version : Version;
    way : Way;
    allocate : boolean;
    tags : array [Way] of Address;
    row : Row;
  end;

  Eviction : record
    way : Way;
    address : Address;
    mask : Row;
    kind : Kind;
  end;

  Line : record
    valid : boolean;
    address : Address;
    mask : Row;
    data : Bytes;
    kind : Kind;
  end;

var
  -- macros and flops of the port
  tag : array [Way] of Address;
  tag_valid : array [Way] of boolean;
  pending : array [Way] of boolean;
  lru : Way;
  merge : array [Way] of Bytes;
  byte_valid : array [Way] of Row;

  -- pipeline registers
  f : Stage;
  l1 : Stage;
  w : Stage;
  v : Stage;
  e : Stage;
  queue : array [0..QUEUE_DEPTH-1] of Eviction;
  queued : 0..QUEUE_DEPTH;
  bus : Line;

  -- reference
  beats : 0..BEATS;
  newest : array [Address] of Bytes;
  emitted : array [Address] of Bytes;
  open : array [Way] of boolean;
  occupant : array [Way] of Address;

-- Helpers

function empty_row() : Row;
var r : Row;
begin
  for b : ByteIndex do
    r[b] := false;
  endfor;
  return r;
end;

function row_full(r : Row) : boolean;
begin
  return forall b : ByteIndex do r[b] endforall;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.operation := EMPTY;
end;

-- Old byte-valid row for the operation in V
function v_old_row() : Row;
begin
  if v.operation = BEAT & v.allocate then
    return empty_row();
  elsif e.operation = BEAT & e.way = v.way then
    return e.row;
  else
    return v.row;
  endif;
end;

function v_new_row() : Row;
var r : Row;
begin
  r := v_old_row();
  if v.operation = BEAT then
    for b : ByteIndex do
      if v.mask[b] then
        r[b] := true;
      endif;
    endfor;
  endif;
  return r;
end;

function v_full() : boolean;
begin
  return v.operation = BEAT & row_full(v_new_row())
       & (!FULL_ON_TRANSITION | !row_full(v_old_row()));
end;

-- Tag view of L1 after the bypasses from W and V
function view(k : Way) : TagView;
var t : TagView;
begin
  t.address := l1.tags[k];
  t.valid := tag_valid[k] & !pending[k];
  if v.operation != EMPTY & v.way = k then
    if v.operation != BEAT | v_full() then
      t.valid := false;
    elsif v.allocate then
      t.address := v.address;
      t.valid := true;
    endif;
  endif;
  if w.operation != EMPTY & w.way = k then
    if w.operation != BEAT then
      t.valid := false;
    elsif w.allocate then
      t.address := w.address;
      t.valid := true;
    endif;
  endif;
  return t;
end;

function pending_view(k : Way) : boolean;
begin
  return pending[k]
       | (w.operation != EMPTY & w.way = k & w.operation != BEAT)
       | (v.operation != EMPTY & v.way = k & (v.operation != BEAT | v_full()));
end;

function view_valid(k : Way) : boolean;
var t : TagView;
begin
  t := view(k);
  return t.valid;
end;

function view_address(k : Way) : Address;
var t : TagView;
begin
  t := view(k);
  return t.address;
end;

function inserted(k : Way) : boolean;
begin
  return (w.operation = BEAT & w.way = k & w.allocate)
       | (v.operation = BEAT & v.way = k & v.allocate);
end;

function hits(k : Way) : boolean;
var t : TagView;
begin
  t := view(k);
  return t.valid & t.address = l1.address;
end;

function usable(k : Way) : boolean;
begin
  return !view_valid(k) & !pending_view(k);
end;

-- Hold-back of a timeout for a way
function line_in_flight(k : Way) : boolean;
begin
  return (f.operation = BEAT & f.address = tag[k])
       | (l1.operation = BEAT & l1.address = tag[k])
       | (w.operation = BEAT & w.way = k)
       | (v.operation = BEAT & v.way = k);
end;

function quiescent() : boolean;
begin
  return f.operation = EMPTY & l1.operation = EMPTY & w.operation = EMPTY
       & v.operation = EMPTY & queued = 0 & !bus.valid
       & forall k : Way do !tag_valid[k] & !pending[k] endforall;
end;

-- One core cycle

ruleset offer : 0..ADDRESSES; first : boolean; second : boolean; take : boolean; expire : 0..WAYS do
  rule "core cycle"
    (offer = ADDRESSES | (beats < BEATS & (first | second)))
    & (offer < ADDRESSES | (!first & !second))
    & (expire = WAYS | offer = ADDRESSES)
  ==>
  var
    queued_at_start : 0..QUEUE_DEPTH;
    advance : boolean;
    stall : boolean;
    next_f : Stage;
    next_l1 : Stage;
    next_w : Stage;
    next_v : Stage;
    next_e : Stage;
    old_tag : array [Way] of Address;
    old_byte_valid : array [Way] of Row;
    old_merge : array [Way] of Bytes;
    entry : Eviction;
    new_row : Row;
    hit_way : Way;
    found : boolean;
    timeout_allowed : boolean;
  begin
    timeout_allowed := expire < WAYS;
    if timeout_allowed then
      timeout_allowed := tag_valid[expire] & !pending[expire] & !line_in_flight(expire);
    endif;
    old_tag := tag;
    old_byte_valid := byte_valid;
    old_merge := merge;

    -- line bus taken by the top
    if take & bus.valid then
      for b : ByteIndex do
        if bus.mask[b] then
          assert bus.data[b] > emitted[bus.address][b] "byte emitted twice or out of order";
          emitted[bus.address][b] := bus.data[b];
        endif;
      endfor;
      if bus.kind = FULL_LINE then
        assert row_full(bus.mask) "full line without every byte";
      endif;
      undefine bus;
      bus.valid := false;
    endif;

    -- A held line bus stops the whole pipeline once the queue has no room.
    queued_at_start := queued;
    advance := queued < QUEUE_DEPTH;

    if advance then

      -- decide in L1
      stall := false;
      clear_stage(next_w);
      if l1.operation = BEAT then
        found := false;
        for k : Way do
          if !found & hits(k) then
            found := true;
            hit_way := k;
          endif;
        endfor;
        if found then
          assert open[hit_way] & occupant[hit_way] = l1.address "hit on a stale occupant";
          next_w := l1;
          next_w.way := hit_way;
          next_w.allocate := false;
          lru := (hit_way + 1) % WAYS;
        elsif exists k : Way do usable(k) endexists then
          found := false;
          for k : Way do
            if !found & usable(k) then
              found := true;
              hit_way := k;
            endif;
          endfor;
          next_w := l1;
          next_w.way := hit_way;
          next_w.allocate := true;
          lru := (hit_way + 1) % WAYS;
          open[hit_way] := true;
          occupant[hit_way] := l1.address;
        elsif forall k : Way do view_valid(k) endforall then
          next_w.operation := VICTIM;
          next_w.way := lru;
          next_w.address := view_address(lru);
          open[lru] := false;
          stall := true;
        else
          stall := true;
        endif;
      elsif l1.operation = TIMEOUT then

        -- drop a timeout whose line was invalidated since it was queued
        if view_valid(l1.way) & (!TIMEOUT_SKIPS_NEW_LINE | !inserted(l1.way)) then
          next_w := l1;
          next_w.address := view_address(l1.way);
          open[l1.way] := false;
        endif;
      endif;

      -- write merge, tag and valid flops in W
      if w.operation = BEAT then
        for b : ByteIndex do
          if w.mask[b] then
            merge[w.way][b] := w.version;
          endif;
        endfor;
        tag[w.way] := w.address;
        tag_valid[w.way] := true;
      elsif w.operation = TIMEOUT | w.operation = VICTIM then
        tag_valid[w.way] := false;
        pending[w.way] := true;
      endif;
      next_v := w;
      if w.operation != EMPTY then
        next_v.row := old_byte_valid[w.way];
      endif;

      -- update byte-valid row in V
      clear_stage(next_e);
      if v.operation != EMPTY then
        new_row := v_new_row();
        next_e := v;
        next_e.row := new_row;
        if v.operation = BEAT then
          byte_valid[v.way] := new_row;
        endif;
        if v_full() then
          entry.way := v.way;
          entry.address := v.address;
          entry.mask := new_row;
          entry.kind := FULL_LINE;
          queue[queued] := entry;
          queued := queued + 1;
          tag_valid[v.way] := false;
          pending[v.way] := true;
          open[v.way] := false;
        elsif v.operation = TIMEOUT | v.operation = VICTIM then
          entry.way := v.way;
          entry.address := v.address;
          entry.mask := new_row;
          entry.kind := PARTIAL_LINE;
          queue[queued] := entry;
          queued := queued + 1;
        endif;
      endif;

      -- move F and the input
      if stall then
        next_l1 := l1;
        if STALL_REREADS_TAGS then
          next_l1.tags := old_tag;
        endif;
        next_f := f;
      else
        next_l1 := f;
        if f.operation != EMPTY then
          next_l1.tags := old_tag;
        endif;
        clear_stage(next_f);
        if offer < ADDRESSES then
          beats := beats + 1;
          next_f.operation := BEAT;
          next_f.address := offer;
          next_f.mask[0] := first;
          next_f.mask[1] := second;
          next_f.version := beats;
          for b : ByteIndex do
            if next_f.mask[b] then
              newest[offer][b] := beats;
            endif;
          endfor;
        elsif timeout_allowed then
          next_f.operation := TIMEOUT;
          next_f.way := expire;
        endif;
      endif;

      f := next_f;
      l1 := next_l1;
      w := next_w;
      v := next_v;
      e := next_e;
    endif;

    -- read the queue head into the line bus register
    if queued_at_start > 0 & !bus.valid then
      entry := queue[0];
      bus.valid := true;
      bus.address := entry.address;
      bus.mask := entry.mask;
      bus.kind := entry.kind;
      for b : ByteIndex do
        if entry.mask[b] then
          bus.data[b] := old_merge[entry.way][b];
        endif;
      endfor;
      pending[entry.way] := false;
      for i : 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queued := queued - 1;
    endif;
  end;
endruleset;

startstate "empty port"
begin
  for k : Way do
    tag[k] := 0;
    tag_valid[k] := false;
    pending[k] := false;
    for b : ByteIndex do
      merge[k][b] := 0;
      byte_valid[k][b] := false;
    endfor;
    open[k] := false;
    undefine occupant[k];
  endfor;
  lru := 0;
  clear_stage(f);
  clear_stage(l1);
  clear_stage(w);
  clear_stage(v);
  clear_stage(e);
  undefine queue;
  queued := 0;
  undefine bus;
  bus.valid := false;
  beats := 0;
  for a : Address do
    for b : ByteIndex do
      newest[a][b] := 0;
      emitted[a][b] := 0;
    endfor;
  endfor;
end;

-- Data

invariant "final image equals the beats applied in order"
  quiescent() & beats = BEATS -> forall a : Address do forall b : ByteIndex do
    emitted[a][b] = newest[a][b]
  endforall endforall;

-- Deadlock

liveness "every line leaves the port"
  quiescent() & beats = BEATS;
