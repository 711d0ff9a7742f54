-- ============================================================================
-- cluster_messages.m : dispatch, queue, merge and core reset messages
-- ============================================================================

-- Sizes
-- A beat holds LANES words (four in the design).

const
  TILES    : 2;
  MASKS    : 4;
  LANES    : 2;
  INGRESS  : 2;
  EGRESS   : 2;
  RX_DEPTH : 1;
  TX_DEPTH : 1;
  PAYLOAD  : 3;
  PENDING  : 5;
  RESETS   : 1;

  -- Known faults for the runs that must fail
  -- 1 merger starts a result only once its last word is queued
  -- 2 rx discard ends when the core reset is released
  -- 3 a closing beat still owed is lost when the core reset is released
  -- 4 merge rotation not set back to tile 0 by the reset
  -- 5 configuration advances the data rotation
  -- 6 closing beat sent even when no result is open
  MUTATION : 0;

type
  tile_t    : 0..TILES-1;
  index_t   : 0..PAYLOAD-1;
  lane_t    : 0..LANES-1;
  kind_t    : enum {DATA, CONFIG, OTHER};
  colour_t  : enum {PLAIN, MARKED};
  status_t  : enum {UNUSED, FLIGHT, DONE, GONE};
  mask_t    : array [tile_t] of boolean;

  rx_beat_t : record
    first   : boolean;
    words   : 1..LANES;
    last    : boolean;
    kind    : kind_t;
    mask    : mask_t;
    colour  : colour_t;
  end;

  link_word_t : record
    config  : boolean;
    colour  : colour_t;
    index   : index_t;
    last    : boolean;
  end;

  result_word_t : record
    colour : colour_t;
    index  : index_t;
    last   : boolean;
  end;

  tx_beat_t : record
    closing : boolean;
    count   : 0..LANES;
    tile    : tile_t;
    colour  : array [lane_t] of colour_t;
    index   : array [lane_t] of index_t;
    last    : boolean;
  end;

  expected_t : record
    config : boolean;
    colour : colour_t;
  end;

  rx_fifo_t : record
    entry : array [0..RX_DEPTH-1] of rx_beat_t;
    count : 0..RX_DEPTH;
  end;

  ingress_t : record
    entry : array [0..INGRESS-1] of link_word_t;
    count : 0..INGRESS;
  end;

  egress_t : record
    entry : array [0..EGRESS-1] of result_word_t;
    count : 0..EGRESS;
  end;

  tx_fifo_t : record
    entry : array [0..TX_DEPTH-1] of tx_beat_t;
    count : 0..TX_DEPTH;
  end;

  pending_t : record
    entry : array [0..PENDING-1] of expected_t;
    count : 0..PENDING;
  end;

var
  -- Fabric source
  source_busy : boolean;
  source_left : 0..PAYLOAD+1;

  -- Fabric side, cleared only by the fabric reset
  rx_inside    : boolean;
  rx_discard   : boolean;
  tx_inside    : boolean;
  tx_close     : boolean;
  tx_out_valid : boolean;
  tx_out       : tx_beat_t;

  -- Core reset
  core_reset  : boolean;
  resets_left : 0..RESETS;

  -- Core domain
  rx_fifo           : rx_fifo_t;
  dispatch_busy     : boolean;
  dispatch_drop     : boolean;
  dispatch_config   : boolean;
  dispatch_mask     : mask_t;
  dispatch_colour   : colour_t;
  dispatch_index    : 0..PAYLOAD;
  dispatch_rotation : tile_t;
  ingress           : array [tile_t] of ingress_t;
  tile_inside       : array [tile_t] of boolean;
  tile_cut          : array [tile_t] of boolean;
  tile_out_index    : array [tile_t] of 0..PAYLOAD;
  egress            : array [tile_t] of egress_t;
  merge_tile        : tile_t;
  merge_started     : boolean;
  tx_fifo           : tx_fifo_t;

  -- Reference state
  mark           : status_t;
  pending        : array [tile_t] of pending_t;
  spec_rotation  : tile_t;
  monitor_open   : boolean;
  monitor_colour : colour_t;
  monitor_tile   : tile_t;
  monitor_keep   : boolean;
  monitor_index  : 0..PAYLOAD;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function min(a : 0..PAYLOAD+1; b : 0..PAYLOAD+1) : 0..PAYLOAD+1;
begin
  if a < b then return a; else return b; endif;
end;

function mask_bit(m : 0..MASKS-1; t : tile_t) : boolean;
var v : 0..MASKS-1;
begin
  v := m;
  for i : tile_t do
    if i < t then v := v / 2; endif;
  endfor;
  return v % 2 = 1;
end;

function mask_empty(m : mask_t) : boolean;
begin
  return forall t : tile_t do !m[t] end;
end;

function rx_ready() : boolean;
begin
  return !core_reset & !rx_discard & rx_fifo.count < RX_DEPTH;
end;

-- Words that the head beat writes into each target ingress queue
function dispatch_words(b : rx_beat_t) : 0..LANES;
begin
  if !dispatch_busy then
    if b.words = 1 & b.last then
      return 1;
    else
      return b.words - 1;
    endif;
  else
    return b.words;
  endif;
end;

function dispatch_target(t : tile_t; b : rx_beat_t) : boolean;
begin
  if !dispatch_busy then
    if b.kind = DATA then
      return t = dispatch_rotation;
    elsif b.kind = CONFIG then
      return b.mask[t];
    else
      return false;
    endif;
  elsif dispatch_drop then
    return false;
  elsif dispatch_config then
    return dispatch_mask[t];
  else
    return t = dispatch_rotation;
  endif;
end;

function dispatch_can() : boolean;
var b : rx_beat_t;
begin
  if rx_fifo.count = 0 then return false; endif;
  b := rx_fifo.entry[0];
  if !dispatch_busy & !b.first then return true; endif;
  return forall t : tile_t do
    !dispatch_target(t, b) | ingress[t].count + dispatch_words(b) <= INGRESS
  end;
end;

function tile_can(t : tile_t; stop : boolean) : boolean;
var w : link_word_t;
begin
  if ingress[t].count = 0 then return false; endif;
  w := ingress[t].entry[0];
  if w.config then
    return !stop;
  elsif stop & tile_cut[t] then
    return false;
  elsif !stop & !tile_cut[t] then
    return egress[t].count < EGRESS;
  else
    return !w.last | egress[t].count < EGRESS;
  endif;
end;

-- Words of the next tx beat at the merger, 0 when it cannot send
function merge_words() : 0..LANES;
var q : egress_t;
    has_last : boolean;
begin
  q := egress[merge_tile];
  has_last := exists i : 0..EGRESS-1 do i < q.count & q.entry[i].last end;
  if !merge_started then
    if MUTATION = 1 then
      if !has_last then return 0; endif;
    elsif !has_last & q.count < EGRESS then
      return 0;
    endif;
  endif;
  for i : lane_t do
    if i < q.count & q.entry[i].last then return i + 1; endif;
  endfor;
  if q.count >= LANES then return LANES; endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Queue operations
-- ----------------------------------------------------------------------------

procedure rx_pop();
begin
  for i : 0..RX_DEPTH-1 do
    if i < RX_DEPTH-1 then rx_fifo.entry[i] := rx_fifo.entry[i+1]; endif;
  endfor;
  undefine rx_fifo.entry[RX_DEPTH-1];
  rx_fifo.count := rx_fifo.count - 1;
end;

procedure ingress_pop(t : tile_t);
begin
  for i : 0..INGRESS-1 do
    if i < INGRESS-1 then ingress[t].entry[i] := ingress[t].entry[i+1]; endif;
  endfor;
  undefine ingress[t].entry[INGRESS-1];
  ingress[t].count := ingress[t].count - 1;
end;

procedure egress_push(t : tile_t; colour : colour_t; index : index_t; last : boolean);
var r : result_word_t;
begin
  undefine r;
  r.colour := colour;
  if colour != PLAIN then r.index := index; endif;
  r.last := last;
  egress[t].entry[egress[t].count] := r;
  egress[t].count := egress[t].count + 1;
end;

procedure egress_pop(t : tile_t);
begin
  for i : 0..EGRESS-1 do
    if i < EGRESS-1 then egress[t].entry[i] := egress[t].entry[i+1]; endif;
  endfor;
  undefine egress[t].entry[EGRESS-1];
  egress[t].count := egress[t].count - 1;
end;

procedure tx_pop();
begin
  for i : 0..TX_DEPTH-1 do
    if i < TX_DEPTH-1 then tx_fifo.entry[i] := tx_fifo.entry[i+1]; endif;
  endfor;
  undefine tx_fifo.entry[TX_DEPTH-1];
  tx_fifo.count := tx_fifo.count - 1;
end;

procedure pending_push(t : tile_t; config : boolean; colour : colour_t);
var e : expected_t;
begin
  assert pending[t].count < PENDING "reference queue too short, raise PENDING";
  undefine e;
  e.config := config;
  if !config then e.colour := colour; endif;
  pending[t].entry[pending[t].count] := e;
  pending[t].count := pending[t].count + 1;
end;

procedure pending_pop(t : tile_t);
begin
  for i : 0..PENDING-1 do
    if i < PENDING-1 then pending[t].entry[i] := pending[t].entry[i+1]; endif;
  endfor;
  undefine pending[t].entry[PENDING-1];
  pending[t].count := pending[t].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Fabric source and rx side
-- ----------------------------------------------------------------------------

ruleset kind : kind_t; m : 0..MASKS-1; payload : 0..PAYLOAD; colour : colour_t do
  rule "rx packet starts"
    !source_busy & rx_ready() &
    (kind = DATA   -> m = 0) &
    (kind = CONFIG -> m != 0 & colour = PLAIN & payload = PAYLOAD) &
    (kind = OTHER  -> m = 0 & colour = PLAIN & payload = PAYLOAD) &
    (colour = MARKED -> mark = UNUSED)
  ==>
  var b : rx_beat_t;
      total : 1..PAYLOAD+1;
  begin
    total := payload + 1;
    undefine b;
    b.first := true;
    b.words := min(total, LANES);
    b.last := total <= LANES;
    b.kind := kind;
    if kind = CONFIG then
      for t : tile_t do b.mask[t] := mask_bit(m, t); endfor;
    endif;

    -- Receivers in the reference
    if kind = DATA then
      b.colour := colour;
      if colour = MARKED then mark := FLIGHT; endif;
      pending_push(spec_rotation, false, colour);
      spec_rotation := (spec_rotation + 1) % TILES;
    elsif kind = CONFIG then
      for t : tile_t do
        if b.mask[t] then pending_push(t, true, PLAIN); endif;
      endfor;
    endif;

    rx_fifo.entry[rx_fifo.count] := b;
    rx_fifo.count := rx_fifo.count + 1;
    if !b.last then
      source_busy := true;
      source_left := total - b.words;
      rx_inside := true;
    endif;
  end;
end;

rule "rx packet continues"
  source_busy & (rx_discard | rx_ready())
==>
var b : rx_beat_t;
begin
  undefine b;
  b.first := false;
  b.words := min(source_left, LANES);
  b.last := source_left <= LANES;
  if rx_discard then
    if b.last then rx_discard := false; endif;
  else
    rx_fifo.entry[rx_fifo.count] := b;
    rx_fifo.count := rx_fifo.count + 1;
  endif;
  source_left := source_left - b.words;
  if b.last then
    source_busy := false;
    rx_inside := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------------

rule "dispatch beat"
  !core_reset & dispatch_can()
==>
var b : rx_beat_t;
    w : link_word_t;
    n : 0..LANES;
begin
  b := rx_fifo.entry[0];
  n := dispatch_words(b);

  -- Descriptor
  if !dispatch_busy then
    assert b.first "payload beat decoded as a descriptor";
    dispatch_busy := true;
    dispatch_index := 0;
    dispatch_drop := b.kind = OTHER | (b.kind = CONFIG & mask_empty(b.mask));
    dispatch_config := b.kind = CONFIG;
    if b.kind = CONFIG then
      dispatch_mask := b.mask;
    endif;
    if b.kind = DATA then
      dispatch_colour := b.colour;
    endif;
  else
    assert !b.first "descriptor inside a packet";
  endif;

  -- Payload words
  if !dispatch_drop then
    for t : tile_t do
      if dispatch_target(t, b) then
        for i : lane_t do
          if i < n then
            undefine w;
            w.config := dispatch_config;
            if !dispatch_config then
              w.colour := dispatch_colour;
              if dispatch_colour != PLAIN then w.index := dispatch_index + i; endif;
            endif;
            w.last := b.last & i = n - 1;
            ingress[t].entry[ingress[t].count] := w;
            ingress[t].count := ingress[t].count + 1;
          endif;
        endfor;
      endif;
    endfor;
    dispatch_index := dispatch_index + n;
  endif;

  -- Packet end
  if b.last then
    if !dispatch_drop & (!dispatch_config | MUTATION = 5) then
      dispatch_rotation := (dispatch_rotation + 1) % TILES;
    endif;
    dispatch_busy := false;
    dispatch_drop := false;
    dispatch_config := false;
    dispatch_index := 0;
    undefine dispatch_mask;
    undefine dispatch_colour;
  endif;
  rx_pop();
end;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

-- A tile answers each data packet with exactly one result. It may echo every
-- word, or stop at any word (halted, or a program fault) and close the result
-- with one error word when the packet's last word arrives.
ruleset t : tile_t; stop : boolean do
  rule "tile takes a word"
    !core_reset & tile_can(t, stop)
  ==>
  var w : link_word_t;
  begin
    w := ingress[t].entry[0];

    -- Packet head against the reference
    if !tile_inside[t] then
      assert pending[t].count > 0 "packet at a tile that it does not name";
      assert pending[t].entry[0].config = w.config "data and configuration out of order at a tile";
      if !w.config then
        assert pending[t].entry[0].colour = w.colour "data packet at the wrong tile";
      endif;
      pending_pop(t);
      tile_out_index[t] := 0;
    endif;

    if !w.config then
      if stop then tile_cut[t] := true; endif;
      if !tile_cut[t] then
        egress_push(t, w.colour, w.index, w.last);
        tile_out_index[t] := tile_out_index[t] + 1;
      elsif w.last then
        egress_push(t, w.colour, tile_out_index[t], true);
      endif;
    endif;

    tile_inside[t] := !w.last;
    if w.last then
      tile_cut[t] := false;
      tile_out_index[t] := 0;
    endif;
    ingress_pop(t);
  end;
end;

-- ----------------------------------------------------------------------------
-- Merger
-- ----------------------------------------------------------------------------

rule "merge beat"
  !core_reset & tx_fifo.count < TX_DEPTH & merge_words() > 0
==>
var b : tx_beat_t;
    n : 0..LANES;
begin
  n := merge_words();
  undefine b;
  b.closing := false;
  b.count := n;
  b.tile := merge_tile;
  for i : lane_t do
    if i < n then
      b.colour[i] := egress[merge_tile].entry[0].colour;
      if b.colour[i] != PLAIN then
        b.index[i] := egress[merge_tile].entry[0].index;
      endif;
      b.last := egress[merge_tile].entry[0].last;
      egress_pop(merge_tile);
    endif;
  endfor;
  tx_fifo.entry[tx_fifo.count] := b;
  tx_fifo.count := tx_fifo.count + 1;
  merge_started := !b.last;
  if b.last then
    merge_tile := (merge_tile + 1) % TILES;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Fabric tx side
-- ----------------------------------------------------------------------------

rule "tx output loads a beat"
  !tx_out_valid & !tx_close & !core_reset & tx_fifo.count > 0
==>
begin
  tx_out := tx_fifo.entry[0];
  tx_out_valid := true;
  tx_pop();
end;

-- Closing beat
-- It is decided once the output register is empty, because a beat held there
-- across the reset may itself end the result.
rule "tx output loads the closing beat"
  !tx_out_valid & tx_close
==>
begin
  if tx_inside | MUTATION = 6 then
    undefine tx_out;
    tx_out.closing := true;
    tx_out.count := 0;
    tx_out.last := true;
    tx_out_valid := true;
  endif;
  tx_close := false;
end;

rule "tx transfer"
  tx_out_valid
==>
begin
  -- Reference checks
  if tx_out.closing then
    assert tx_inside "closing beat outside a started result";
    assert monitor_open "closing beat outside an open result";
  else
    if !monitor_open then
      monitor_colour := tx_out.colour[0];
      monitor_index := 0;
      if monitor_colour = MARKED then
        assert mark = FLIGHT "result repeated, or of a packet dropped by a reset";
      endif;
    endif;
    assert monitor_keep | tx_out.tile = monitor_tile "results out of rx order";
    for i : lane_t do
      if i < tx_out.count then
        assert tx_out.colour[i] = monitor_colour "words of two packets in one result";
        if monitor_colour != PLAIN then
          assert tx_out.index[i] = monitor_index + i "result word lost, repeated or out of order";
        endif;
      endif;
    endfor;
    assert tx_out.last | tx_out.count = LANES "short beat inside a result";
    monitor_index := monitor_index + tx_out.count;
  endif;

  if tx_out.last then
    if monitor_colour = MARKED then mark := DONE; endif;
    if !tx_out.closing & !monitor_keep then
      monitor_tile := (monitor_tile + 1) % TILES;
    endif;
    monitor_keep := false;
    monitor_open := false;
    monitor_index := 0;
    undefine monitor_colour;
  else
    monitor_open := true;
  endif;
  tx_inside := !tx_out.last;
  tx_out_valid := false;
  undefine tx_out;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  !core_reset & resets_left > 0
==>
begin
  core_reset := true;
  resets_left := resets_left - 1;

  -- Fabric side survives
  rx_discard := rx_discard | rx_inside;
  tx_close := true;

  -- Core domain dropped
  undefine rx_fifo;
  rx_fifo.count := 0;
  dispatch_busy := false;
  dispatch_drop := false;
  dispatch_config := false;
  dispatch_index := 0;
  undefine dispatch_mask;
  undefine dispatch_colour;
  dispatch_rotation := 0;
  for t : tile_t do
    undefine ingress[t];
    ingress[t].count := 0;
    tile_inside[t] := false;
    tile_cut[t] := false;
    tile_out_index[t] := 0;
    undefine egress[t];
    egress[t].count := 0;
  endfor;
  if MUTATION != 4 then
    merge_tile := 0;
  endif;
  merge_started := false;
  undefine tx_fifo;
  tx_fifo.count := 0;

  -- Only a result already at tx lives on in the reference
  for t : tile_t do
    undefine pending[t];
    pending[t].count := 0;
  endfor;
  spec_rotation := 0;
  monitor_tile := 0;
  monitor_keep := monitor_open | tx_out_valid;
  if mark = FLIGHT &
     !(monitor_open & monitor_colour = MARKED) &
     !(tx_out_valid & !tx_out.closing & tx_out.colour[0] = MARKED) then
    mark := GONE;
  endif;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  if MUTATION = 2 then rx_discard := false; endif;
  if MUTATION = 3 then tx_close := false; endif;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------
-- Data packets are anonymous except one that the source may mark. Its
-- result must reach tx once and whole, and because any packet can be the
-- marked one, no result can be lost, repeated or cut. Order is checked by
-- the tile that each result comes from, which must follow the rotation.

startstate
begin
  undefine rx_fifo;
  undefine ingress;
  undefine egress;
  undefine tx_fifo;
  undefine pending;
  undefine tx_out;
  undefine dispatch_mask;
  undefine dispatch_colour;
  undefine monitor_colour;

  source_busy := false;
  source_left := 0;
  rx_inside := false;
  rx_discard := false;
  tx_inside := false;
  tx_close := false;
  tx_out_valid := false;
  core_reset := false;
  resets_left := RESETS;
  rx_fifo.count := 0;
  dispatch_busy := false;
  dispatch_drop := false;
  dispatch_config := false;
  dispatch_index := 0;
  dispatch_rotation := 0;
  for t : tile_t do
    ingress[t].count := 0;
    tile_inside[t] := false;
    tile_cut[t] := false;
    tile_out_index[t] := 0;
    egress[t].count := 0;
    pending[t].count := 0;
  endfor;
  merge_tile := 0;
  merge_started := false;
  tx_fifo.count := 0;
  mark := UNUSED;
  monitor_tile := 0;
  monitor_keep := false;
  spec_rotation := 0;
  monitor_open := false;
  monitor_index := 0;
end;

invariant "tx inside bit matches the open result"
  tx_inside = monitor_open;

invariant "rotations agree"
  !dispatch_busy & rx_fifo.count = 0 -> dispatch_rotation = spec_rotation;
