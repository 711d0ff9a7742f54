-- ============================================================================
-- reset_crossing.m : reset handshake and FIFO pointers, cycle by cycle
-- ============================================================================

-- Each rule is one rising edge of clk or of fab_clk, so the two clocks
-- interleave arbitrarily. Pointers are held in binary with one wrap bit.
-- The Gray code is not modelled, because a pointer only ever steps by one
-- except when it is cleared, and every clear is checked to happen while the
-- other side holds its synchronizer of that pointer at zero.

const
  DEPTH    : 2;
  RESETS   : 2;
  ROUNDS   : 24;
  PROGRESS : false;
  TRAFFIC  : true;

  -- Known faults for the runs that must fail
  -- 1 rst_n clears the core pointers at once
  -- 2 fab_rst_n resets the fabric handshake state
  -- 3 core side leaves reset before rst_n has passed its synchronizer
  -- 4 fabric side reads the tx FIFO while stopped
  -- 5 closing beat sent even when no result is open
  -- 6 core side waits in C_CLEARED until its request is clear
  -- 7 rx discard not set when the handshake starts
  MUTATION : 0;

type
  pointer_t : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;

  core_state_t   : enum {C_RUN, C_CLEARED};
  fabric_state_t : enum {F_RUN, F_STOP, F_DONE};

  slot_content_t : record
    fresh  : boolean;
    starts : boolean;
    last   : boolean;
  end;

  fifo_t : record
    slot          : array [slot_t] of slot_content_t;
    write_pointer : pointer_t;
    read_pointer  : pointer_t;
    write_sync    : array [0..1] of pointer_t;
    read_sync     : array [0..1] of pointer_t;
  end;

var
  -- Pins and their synchronizers
  core_pin        : boolean;
  fabric_pin      : boolean;
  core_pin_sync   : array [0..1] of boolean;
  fabric_pin_sync : array [0..1] of boolean;
  resets_left     : 0..RESETS;

  -- Handshake
  core_state     : core_state_t;
  fabric_state   : fabric_state_t;
  core_request   : boolean;
  fabric_request : boolean;
  core_cleared   : boolean;
  fabric_hold    : boolean;
  request_sync   : array [0..1] of boolean;
  cleared_sync   : array [0..1] of boolean;
  hold_sync      : array [0..1] of boolean;
  hold_late      : boolean;
  request_late   : boolean;
  cleared_late   : boolean;

  -- FIFOs (rx written by the fabric side, tx written by the core side)
  rx : fifo_t;
  tx : fifo_t;

  -- Fabric side bits
  rx_inside    : boolean;
  rx_discard   : boolean;
  tx_inside    : boolean;
  tx_close     : boolean;
  tx_out_valid : boolean;
  tx_out_close : boolean;
  tx_out       : slot_content_t;

  -- Core datapath
  core_tx_open : boolean;

  -- Environment and reference state
  source_inside     : boolean;
  core_expect_start : boolean;
  monitor_open      : boolean;
  need_core_clear   : boolean;
  need_fabric_clear : boolean;
  rounds            : 0..ROUNDS;
  core_ticked       : boolean;
  fabric_ticked     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function step(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2 * DEPTH);
end;

function fill(write : pointer_t; read : pointer_t) : 0..2*DEPTH-1;
begin
  return (write + 2 * DEPTH - read) % (2 * DEPTH);
end;

-- A side in reset neither moves its pointers nor uses its synchronizers
function core_held() : boolean;
begin
  return core_state = C_CLEARED | core_request;
end;

function fabric_stopped() : boolean;
begin
  return fabric_state != F_RUN | fabric_request;
end;

function rx_ready() : boolean;
begin
  return rx_discard |
         (!fabric_stopped() & fill(rx.write_pointer, rx.read_sync[1]) < DEPTH);
end;

function tx_empty() : boolean;
begin
  return tx.read_pointer = tx.write_sync[1];
end;

-- In the reference, a side counts as cleared once its pointers are zero
-- while both sides are in reset
procedure observe();
begin
  if core_held() & fabric_stopped() then
    if rx.read_pointer = 0 & tx.write_pointer = 0 then need_core_clear := false; endif;
    if rx.write_pointer = 0 & tx.read_pointer = 0 then need_fabric_clear := false; endif;
  endif;
end;

-- Progress reference
-- A round ends when both clocks have ticked since the last one. Once the
-- pins have been quiet for ROUNDS rounds, both sides must be out of reset.
procedure restart_rounds();
begin
  if !PROGRESS then return; endif;
  rounds := 0;
  core_ticked := false;
  fabric_ticked := false;
end;

procedure count_round();
begin
  if !PROGRESS then return; endif;
  if core_ticked & fabric_ticked then
    core_ticked := false;
    fabric_ticked := false;
    if rounds < ROUNDS then rounds := rounds + 1; endif;
  endif;
  assert rounds < ROUNDS | core_pin | fabric_pin | (!core_held() & !fabric_stopped())
    "reset handshake does not finish";
  if !core_held() & !fabric_stopped() then
    rounds := ROUNDS;
    core_ticked := false;
    fabric_ticked := false;
  endif;
end;

procedure flush(var f : fifo_t);
begin
  for s : slot_t do
    f.slot[s].fresh := false;
    undefine f.slot[s].starts;
    undefine f.slot[s].last;
  endfor;
end;

-- Pointer clears
-- A cleared pointer jumps by several Gray bits, so the other side must hold
-- its synchronizer of that pointer at zero while the jump passes.
procedure core_clears();
begin
  assert fabric_stopped() "core pointers cleared while the fabric side runs";
  rx.read_pointer := 0;
  tx.write_pointer := 0;
  if rx.write_pointer = 0 then flush(rx); endif;
  if tx.read_pointer = 0 then flush(tx); endif;
end;

procedure fabric_clears();
begin
  assert core_held() "fabric pointers cleared while the core side runs";
  rx.write_pointer := 0;
  tx.read_pointer := 0;
  if rx.read_pointer = 0 then flush(rx); endif;
  if tx.write_pointer = 0 then flush(tx); endif;
end;

-- Both pins asserted together
-- Only then are the handshake registers of both sides reset. The pointers
-- are not, and the handshake clears them as after a single pin.
procedure both_pins();
begin
  core_state := C_RUN;
  fabric_state := F_RUN;
  core_request := true;
  fabric_request := true;
  core_cleared := false;
  fabric_hold := false;
  for i : 0..1 do
    request_sync[i] := false;
    cleared_sync[i] := false;
    hold_sync[i] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Pins
-- ----------------------------------------------------------------------------

-- Core pin asserted
-- The pin sets the request and resets the core datapath at once. The
-- handshake state is left alone, so a pulse inside a handshake cannot drop
-- the acknowledge that the fabric side may already have seen.
rule "core pin asserted"
  !core_pin & resets_left > 0
==>
begin
  core_pin := true;
  resets_left := resets_left - 1;
  core_pin_sync[0] := false;
  core_pin_sync[1] := false;
  core_request := true;
  core_tx_open := false;
  core_expect_start := true;
  if MUTATION = 1 then
    rx.read_pointer := 0;
    tx.write_pointer := 0;
  endif;
  if fabric_pin then both_pins(); endif;
  need_core_clear := true;
  need_fabric_clear := true;
  observe();
  restart_rounds();
end;

-- Fabric pin asserted, together with the reset of the link partner
rule "fabric pin asserted"
  !fabric_pin & resets_left > 0
==>
begin
  fabric_pin := true;
  resets_left := resets_left - 1;
  fabric_pin_sync[0] := false;
  fabric_pin_sync[1] := false;
  fabric_request := true;
  if MUTATION = 2 then
    fabric_state := F_RUN;
    fabric_hold := false;
  endif;
  rx_inside := false;
  rx_discard := false;
  tx_inside := false;
  tx_close := false;
  tx_out_valid := false;
  tx_out_close := false;
  undefine tx_out;
  if core_pin then both_pins(); endif;
  source_inside := false;
  monitor_open := false;
  need_core_clear := true;
  need_fabric_clear := true;
  observe();
  restart_rounds();
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

ruleset release : boolean; late : boolean; read : boolean; write : boolean; last : boolean do
  rule "clk edge"
    (release -> core_pin) &
    (late -> hold_sync[0] != fabric_hold & !hold_late) &
    (read -> TRAFFIC & !core_held() & rx.read_pointer != rx.write_sync[1]) &
    (write -> TRAFFIC & !core_held() & fill(tx.write_pointer, tx.read_sync[1]) < DEPTH) &
    (last -> write)
  ==>
  var local_reset : boolean;
      hold_seen   : boolean;
      s           : slot_t;
  begin
    local_reset := !core_pin_sync[1];
    hold_seen := hold_sync[1];

    -- Datapath
    if read then
      s := rx.read_pointer % DEPTH;
      assert rx.slot[s].fresh "stale rx beat read by the core side";
      assert rx.slot[s].starts = core_expect_start "rx packet cut or joined at the core side";
      core_expect_start := rx.slot[s].last;
      rx.slot[s].fresh := false;
      undefine rx.slot[s].starts;
      undefine rx.slot[s].last;
      rx.read_pointer := step(rx.read_pointer);
    endif;
    if write then
      s := tx.write_pointer % DEPTH;
      assert !tx.slot[s].fresh "tx beat overwritten";
      tx.slot[s].fresh := true;
      tx.slot[s].starts := !core_tx_open;
      tx.slot[s].last := last;
      core_tx_open := !last;
      tx.write_pointer := step(tx.write_pointer);
    endif;

    observe();

    -- Handshake
    switch core_state
    case C_RUN:
      if hold_seen then
        core_clears();
        core_state := C_CLEARED;
        core_cleared := true;
        core_request := false;
        core_tx_open := false;
        core_expect_start := true;
      endif;
    case C_CLEARED:
      if !hold_seen & (!local_reset | MUTATION = 3) & (!core_request | MUTATION != 6) then
        assert (!need_core_clear & !need_fabric_clear) | fabric_request
          "core side leaves reset before both sides are cleared";
        core_state := C_RUN;
        core_cleared := false;
        core_request := false;
      endif;
    endswitch;

    -- Synchronizers, held at zero while this side is in reset
    if core_held() then
      rx.write_sync[0] := 0;
      rx.write_sync[1] := 0;
      tx.read_sync[0] := 0;
      tx.read_sync[1] := 0;
    else
      rx.write_sync[1] := rx.write_sync[0];
      rx.write_sync[0] := rx.write_pointer;
      tx.read_sync[1] := tx.read_sync[0];
      tx.read_sync[0] := tx.read_pointer;
    endif;
    hold_sync[1] := hold_sync[0];
    if !late then hold_sync[0] := fabric_hold; endif;
    hold_late := late;
    core_pin_sync[1] := core_pin_sync[0];
    core_pin_sync[0] := !core_pin;

    -- Pin released after at least one edge
    if PROGRESS then core_ticked := true; endif;
    if release then
      core_pin := false;
      restart_rounds();
    endif;
    count_round();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric clock edge
-- ----------------------------------------------------------------------------

ruleset release : boolean; late_request : boolean; late_cleared : boolean;
        rx_valid : boolean; rx_last : boolean; tx_ready : boolean do
  rule "fab_clk edge"
    (release -> fabric_pin) &
    (late_request -> request_sync[0] != core_request & !request_late) &
    (late_cleared -> cleared_sync[0] != core_cleared & !cleared_late) &
    (rx_valid -> TRAFFIC & rx_ready()) &
    (rx_last -> rx_valid) &
    (tx_ready -> tx_out_valid)
  ==>
  var local_reset  : boolean;
      request_seen : boolean;
      cleared_seen : boolean;
      s            : slot_t;
  begin
    local_reset := !fabric_pin_sync[1];
    request_seen := request_sync[1];
    cleared_seen := cleared_sync[1];

    -- rx port
    if rx_valid then
      if rx_discard then
        if rx_last then rx_discard := false; endif;
      else
        s := rx.write_pointer % DEPTH;
        assert !rx.slot[s].fresh "rx beat overwritten";
        rx.slot[s].fresh := true;
        rx.slot[s].starts := !source_inside;
        rx.slot[s].last := rx_last;
        rx.write_pointer := step(rx.write_pointer);
      endif;
      rx_inside := !rx_last;
      source_inside := !rx_last;
    endif;

    -- tx port
    if tx_ready then
      if tx_out_close then
        assert monitor_open "closing beat outside a started result";
      else
        assert tx_out.starts = !monitor_open "tx result cut or joined";
      endif;
      monitor_open := !tx_out.last;
      tx_inside := !tx_out.last;
      tx_out_valid := false;
      tx_out_close := false;
      undefine tx_out;
    endif;
    if !tx_out_valid then
      if tx_close then
        if tx_inside | MUTATION = 5 then
          tx_out_valid := true;
          tx_out_close := true;
          tx_out.fresh := true;
          tx_out.starts := false;
          tx_out.last := true;
        endif;
        tx_close := false;
      elsif (!fabric_stopped() | MUTATION = 4) & !tx_empty() then
        s := tx.read_pointer % DEPTH;
        assert tx.slot[s].fresh "stale tx beat presented";
        tx_out := tx.slot[s];
        tx_out_valid := true;
        tx.slot[s].fresh := false;
        undefine tx.slot[s].starts;
        undefine tx.slot[s].last;
        tx.read_pointer := step(tx.read_pointer);
      endif;
    endif;

    observe();

    -- Handshake
    switch fabric_state
    case F_RUN:
      if request_seen | fabric_request then
        fabric_state := F_STOP;
        fabric_hold := true;
        tx_close := true;
        if MUTATION != 7 then rx_discard := rx_discard | rx_inside; endif;
      endif;
    case F_STOP:
      if cleared_seen then
        fabric_clears();
        fabric_state := F_DONE;
        fabric_hold := false;
        fabric_request := false;
      endif;
    case F_DONE:
      if !cleared_seen then
        if fabric_request then
          fabric_state := F_STOP;
          fabric_hold := true;
        elsif !local_reset then
          assert (!need_core_clear & !need_fabric_clear) | core_request
            "fabric side leaves reset before both sides are cleared";
          fabric_state := F_RUN;
        endif;
      endif;
    endswitch;

    -- Synchronizers, held at zero while this side is stopped
    if fabric_stopped() then
      rx.read_sync[0] := 0;
      rx.read_sync[1] := 0;
      tx.write_sync[0] := 0;
      tx.write_sync[1] := 0;
    else
      rx.read_sync[1] := rx.read_sync[0];
      rx.read_sync[0] := rx.read_pointer;
      tx.write_sync[1] := tx.write_sync[0];
      tx.write_sync[0] := tx.write_pointer;
    endif;
    request_sync[1] := request_sync[0];
    if !late_request then request_sync[0] := core_request; endif;
    request_late := late_request;
    cleared_sync[1] := cleared_sync[0];
    if !late_cleared then cleared_sync[0] := core_cleared; endif;
    cleared_late := late_cleared;
    fabric_pin_sync[1] := fabric_pin_sync[0];
    fabric_pin_sync[0] := !fabric_pin;

    if PROGRESS then fabric_ticked := true; endif;
    if release then
      fabric_pin := false;
      restart_rounds();
    endif;
    count_round();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

-- Power-up with both pins asserted
startstate
begin
  core_pin := true;
  fabric_pin := true;
  core_pin_sync[0] := false;
  core_pin_sync[1] := false;
  fabric_pin_sync[0] := false;
  fabric_pin_sync[1] := false;
  resets_left := RESETS;
  both_pins();
  undefine rx;
  undefine tx;
  flush(rx);
  flush(tx);
  rx.write_pointer := 0;
  rx.read_pointer := 0;
  tx.write_pointer := 0;
  tx.read_pointer := 0;
  for i : 0..1 do
    rx.write_sync[i] := 0;
    rx.read_sync[i] := 0;
    tx.write_sync[i] := 0;
    tx.read_sync[i] := 0;
  endfor;
  rx_inside := false;
  rx_discard := false;
  tx_inside := false;
  tx_close := false;
  tx_out_valid := false;
  tx_out_close := false;
  undefine tx_out;
  core_tx_open := false;
  source_inside := false;
  core_expect_start := true;
  monitor_open := false;
  need_core_clear := true;
  need_fabric_clear := true;
  hold_late := false;
  request_late := false;
  cleared_late := false;
  restart_rounds();
end;

invariant "tx inside bit matches the open result"
  tx_inside = monitor_open;

invariant "rx_ready is 0 while the core side waits to leave reset"
  !fabric_stopped() -> core_state != C_CLEARED;

invariant "core datapath runs only with its pin released"
  !core_held() -> !core_pin;

invariant "fabric datapath runs only with its pin released"
  !fabric_stopped() -> !fabric_pin;
