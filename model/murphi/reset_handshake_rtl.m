-- ============================================================================
-- reset_handshake_rtl.m : RTL reset handshake and FIFO pointers
-- ============================================================================

-- Each rule is one rising edge of clk or of fab_clk, or one pin edge, so
-- the clocks and the pins interleave arbitrarily. The registers follow
-- drp_reset_control, drp_fabric_rx, drp_fabric_tx and drp_async_fifo. The
-- core datapath is abstract. It may read the rx FIFO whenever it is not
-- empty, and write the tx FIFO whenever it is not full and the merger is not
-- in reset, which covers every dispatcher and merger. After a clear it
-- writes only once it has read a beat or is back in CORE_RUN, because the
-- tiles are reset and have nothing to answer.

const
  DEPTH    : 2;
  RESETS   : 2;
  ROUNDS   : 34;
  PROGRESS : false;

  -- Metastability on the three pin samplers as well as on the handshake
  PIN_LATE : true;

  -- Beats on each FIFO, and the highest pointer value at the start
  RX_TRAFFIC    : true;
  TX_TRAFFIC    : true;
  START_POINTER : 0;

  -- Known faults for the runs that must fail (no check catches 1, 6 or 15)
  -- 1 no restart bit
  -- 2 core side clears its pointers before the fabric side acknowledges
  -- 3 fabric side leaves FAB_RUN only on its pin or the core request
  -- 4 core_up raised in CORE_DONE as well (the RTL before the fix)
  -- 5 fabric side loads the tx output register while held
  -- 6 pointer synchronizers not held in reset
  -- 7 rx discard not set by the hold
  -- 8 fabric side clears its pointers before the core request arrives
  -- 9 rx FIFO taken as full one beat late
  -- 10 tx FIFO taken as full one beat late
  -- 11 a pin seen in CORE_DONE is not kept pending
  -- 12 closing beat owed after every hold, result open or not
  -- 13 packet bit follows written beats only, not discarded ones
  -- 14 core side never clears its rx read pointer
  -- 15 no falling-edge sample of rst_n on the fabric side
  MUTATION : 0;

  -- core_reset stays high while a pulse is pending, as in the RTL, so the
  -- pointer synchronizers stay held until the next clear
  PENDING_RESET : true;

type
  pointer_t : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;

  core_state_t   : enum {CORE_RUN, CORE_HOLD, CORE_CLEAR, CORE_DONE};
  fabric_state_t : enum {FAB_RUN, FAB_HOLD, FAB_ACK};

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

  -- Two-stage synchronizer of one bit, stage 1 may resolve one cycle late
  sync_t : record
    stage : array [0..1] of boolean;
    late  : boolean;
  end;

var
  -- Pins (true while asserted)
  core_pin    : boolean;
  fabric_pin  : boolean;
  resets_left : 0..RESETS;

  -- Core domain control
  core_pin_sync     : sync_t;
  ack_sync          : sync_t;
  fab_request_sync  : sync_t;
  core_state        : core_state_t;
  core_pending      : boolean;
  core_request      : boolean;
  core_reset        : boolean;
  core_up           : boolean;

  -- Fabric domain control
  fabric_pin_sync   : sync_t;
  seen_sync         : sync_t;
  falling_sync      : sync_t;
  fabric_high       : boolean;
  core_request_sync : sync_t;
  core_up_sync      : sync_t;
  fabric_state      : fabric_state_t;
  fabric_request    : boolean;
  fabric_ack        : boolean;
  fabric_hold       : boolean;
  seen_q            : boolean;
  restart           : boolean;

  -- FIFOs (rx written by the fabric side, tx written by the core side)
  rx : fifo_t;
  tx : fifo_t;

  -- Fabric rx and tx registers
  ready       : boolean;
  packet_open : boolean;
  discard     : boolean;
  tx_valid    : boolean;
  tx_open     : boolean;
  close_owed  : boolean;
  tx_out      : slot_content_t;
  tx_out_close : boolean;

  -- Core datapath
  datapath_reset : boolean;
  core_clean     : boolean;
  core_tx_open   : boolean;

  -- Environment and reference state
  source_inside     : boolean;
  core_expect_start : boolean;
  monitor_open      : boolean;
  core_caught       : boolean;
  fabric_caught     : boolean;
  need_core_clear   : boolean;
  need_fabric_clear : boolean;
  grace             : boolean;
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

-- A synchronizer may keep its old first stage once, when its input changed
function may_be_late(s : sync_t; d : boolean) : boolean;
begin
  return s.stage[0] != d & !s.late;
end;

procedure clock_sync(var s : sync_t; d : boolean; late : boolean);
begin
  s.stage[1] := s.stage[0];
  if !late then s.stage[0] := d; endif;
  s.late := late;
end;

procedure set_sync(var s : sync_t; value : boolean);
begin
  s.stage[0] := value;
  s.stage[1] := value;
  s.late := false;
end;

function fabric_gate() : boolean;
begin
  return !fabric_pin & !fabric_pin_sync.stage[0] & !fabric_pin_sync.stage[1];
end;

function rx_ready() : boolean;
begin
  return ready;
end;

-- Both sides out of reset, with every caught pulse cleared
function out_of_reset() : boolean;
begin
  return !need_core_clear & !need_fabric_clear & !core_reset & !core_pending &
         fabric_state = FAB_RUN & !restart;
end;

function idle() : boolean;
begin
  return !core_pin & !fabric_pin &
         !core_pin_sync.stage[0] & !core_pin_sync.stage[1] &
         !fabric_pin_sync.stage[0] & !fabric_pin_sync.stage[1] &
         !seen_sync.stage[0] & !seen_sync.stage[1] & !seen_q &
         !falling_sync.stage[0] & !falling_sync.stage[1] &
         core_state = CORE_RUN & !core_pending & !core_request & !core_reset & core_up &
         !ack_sync.stage[0] & !ack_sync.stage[1] &
         !fab_request_sync.stage[0] & !fab_request_sync.stage[1] &
         fabric_state = FAB_RUN & !fabric_request & !fabric_ack & !fabric_hold & !restart &
         !core_request_sync.stage[0] & !core_request_sync.stage[1] &
         core_up_sync.stage[0] & core_up_sync.stage[1];
end;

procedure flush(var f : fifo_t);
begin
  for s : slot_t do
    f.slot[s].fresh := false;
    f.slot[s].starts := false;
    f.slot[s].last := false;
  endfor;
end;

-- In the reference, a pin pulse counts once a sampler has caught it. Its
-- FIFOs count as cleared once each side's pointers are zero while both
-- sides are held. A core side that has cleared its pointers and taken no
-- beat since counts as held, because it has nothing in flight.
-- A pulse caught with both sides out of reset leaves rx_ready free until
-- the fabric side samples it or leaves FAB_RUN (grace), because no
-- synchronizer can tell the fabric side sooner. A pulse caught during a
-- sequence gets no grace.
procedure new_reset();
begin
  grace := out_of_reset() | grace;
  need_core_clear := true;
  need_fabric_clear := true;
end;

procedure observe();
begin
  if (core_reset | core_clean) & fabric_hold then
    if rx.read_pointer = 0 & tx.write_pointer = 0 then need_core_clear := false; endif;
    if rx.write_pointer = 0 & tx.read_pointer = 0 then need_fabric_clear := false; endif;
    if rx.read_pointer = 0 & rx.write_pointer = 0 then flush(rx); endif;
    if tx.read_pointer = 0 & tx.write_pointer = 0 then flush(tx); endif;
  endif;
end;

-- Progress reference
-- A round ends when both clocks have ticked since the last one. Once the
-- pins have been quiet for ROUNDS rounds, both sides must be idle with
-- every caught pulse cleared.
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
  assert rounds < ROUNDS | core_pin | fabric_pin |
         (idle() & !need_core_clear & !need_fabric_clear)
    "reset handshake does not finish";
end;

-- ----------------------------------------------------------------------------
-- Pins
-- ----------------------------------------------------------------------------

rule "core pin asserted"
  !core_pin & resets_left > 0
==>
begin
  core_pin := true;
  core_caught := false;
  resets_left := resets_left - 1;
  restart_rounds();
end;

-- A core pulse may be of any length, even too short for either sampler
rule "core pin released"
  core_pin
==>
begin
  core_pin := false;
  restart_rounds();
end;

-- The link partner is reset with the pin and sends and takes nothing
-- while it is asserted or in its sampler (until rx_ready has fallen).
rule "fabric pin asserted"
  !fabric_pin & resets_left > 0
==>
begin
  fabric_pin := true;
  fabric_caught := false;
  resets_left := resets_left - 1;
  source_inside := false;
  monitor_open := false;
  restart_rounds();
end;

-- fab_rst_n is held until its own sampler has caught it, because the link
-- partner is reset with it.
rule "fabric pin released"
  fabric_pin & fabric_pin_sync.stage[0]
==>
begin
  fabric_pin := false;
  restart_rounds();
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

ruleset late_pin : boolean; late_ack : boolean; late_request : boolean;
        read : boolean; write : boolean; last : boolean do
  rule "clk edge"
    (late_pin -> PIN_LATE & may_be_late(core_pin_sync, core_pin)) &
    (late_ack -> may_be_late(ack_sync, fabric_ack)) &
    (late_request -> may_be_late(fab_request_sync, fabric_request)) &
    (read -> RX_TRAFFIC & rx.read_pointer != rx.write_sync[1]) &
    (write -> TX_TRAFFIC & !datapath_reset & (!core_clean | core_state = CORE_RUN) & fill(tx.write_pointer, tx.read_sync[1]) < DEPTH + (MUTATION = 10 ? 1 : 0)) &
    (last -> write)
  ==>
  var pin       : boolean;
      ack       : boolean;
      start     : boolean;
      next      : core_state_t;
      pending   : boolean;
      clearing     : boolean;
      hold_sync : boolean;
      moved     : boolean;
      s         : slot_t;
  begin
    pin := core_pin_sync.stage[1];
    ack := ack_sync.stage[1];
    start := pin | core_pending | fab_request_sync.stage[1];

    -- Sequence
    next := core_state;
    switch core_state
    case CORE_RUN:
      if start then next := CORE_HOLD; endif;
    case CORE_HOLD:
      if ack then next := CORE_CLEAR; endif;
    case CORE_CLEAR:
      if !pin then next := CORE_DONE; endif;
    case CORE_DONE:
      if !ack then
        if start then next := CORE_HOLD; else next := CORE_RUN; endif;
      endif;
    endswitch;
    pending := (core_pending | (pin & core_state = CORE_DONE & MUTATION != 11)) & next != CORE_HOLD;
    clearing := (core_state = CORE_HOLD & (ack | MUTATION = 2)) | core_state = CORE_CLEAR;
    hold_sync := core_reset & MUTATION != 6;

    -- rx FIFO read side
    -- A read while the core is in reset is dropped by the dispatcher.
    moved := read;
    if read then
      s := rx.read_pointer % DEPTH;
      if !core_reset then
        core_clean := false;
        assert rx.slot[s].fresh "stale rx beat read by the core side";
        assert rx.slot[s].starts = core_expect_start "rx packet cut or joined at the core side";
        core_expect_start := rx.slot[s].last;
      endif;
      rx.slot[s].fresh := false;
      rx.read_pointer := step(rx.read_pointer);
    endif;
    if clearing & MUTATION != 14 then
      if rx.read_pointer != 0 | moved then
        assert fabric_hold "core pointers cleared while the fabric side compares them";
        flush(rx);
      endif;
      rx.read_pointer := 0;
    endif;

    -- tx FIFO write side
    moved := write;
    if write then
      s := tx.write_pointer % DEPTH;
      assert !tx.slot[s].fresh "tx beat overwritten";
      tx.slot[s].fresh := true;
      tx.slot[s].starts := !core_tx_open;
      tx.slot[s].last := last;
      core_tx_open := !last;
      tx.write_pointer := step(tx.write_pointer);
    endif;
    if clearing then
      if tx.write_pointer != 0 | moved then
        assert fabric_hold "core pointers cleared while the fabric side compares them";
        flush(tx);
      endif;
      tx.write_pointer := 0;
    endif;

    -- Datapath reset
    if clearing then core_clean := true; endif;
    if next = CORE_RUN then core_clean := false; endif;
    if core_reset then
      core_tx_open := false;
      core_expect_start := true;
    endif;
    datapath_reset := core_reset;

    -- Pointer synchronizers
    if hold_sync then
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

    -- Control registers
    core_state := next;
    core_pending := pending;
    core_request := next = CORE_HOLD | next = CORE_CLEAR;
    core_reset := pin | next = CORE_HOLD | next = CORE_CLEAR | (pending & PENDING_RESET);
    core_up := next = CORE_RUN | (MUTATION = 4 & !pin & !pending & next = CORE_DONE);

    -- Synchronizers
    clock_sync(ack_sync, fabric_ack, late_ack);
    clock_sync(fab_request_sync, fabric_request, late_request);
    clock_sync(core_pin_sync, core_pin, late_pin);
    if core_pin_sync.stage[0] & core_pin & !core_caught then
      core_caught := true;
      new_reset();
    endif;

    observe();
    if PROGRESS then core_ticked := true; endif;
    count_round();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric clock rising edge
-- ----------------------------------------------------------------------------

ruleset late_pin : boolean; late_seen : boolean; late_request : boolean; late_up : boolean;
        rx_valid : boolean; rx_last : boolean; tx_ready : boolean do
  rule "fab_clk rising edge"
    !fabric_high &
    (late_pin -> PIN_LATE & may_be_late(fabric_pin_sync, fabric_pin)) &
    (late_seen -> PIN_LATE & may_be_late(seen_sync, core_pin)) &
    (late_request -> may_be_late(core_request_sync, core_request)) &
    (late_up -> may_be_late(core_up_sync, core_up)) &
    (rx_valid -> RX_TRAFFIC & rx_ready() & fabric_gate()) &
    (rx_last -> rx_valid) &
    (tx_ready -> tx_valid & fabric_gate())
  ==>
  var pin           : boolean;
      seen          : boolean;
      request       : boolean;
      next          : fabric_state_t;
      restart_next  : boolean;
      clearing         : boolean;
      enable_next   : boolean;
      hold_sync     : boolean;
      write_enable  : boolean;
      open_next     : boolean;
      discard_next  : boolean;
      level_next    : 0..2*DEPTH;
      output_free   : boolean;
      need_close    : boolean;
      load_fifo     : boolean;
      load_close    : boolean;
      empty         : boolean;
      moved         : boolean;
      starts        : boolean;
      s             : slot_t;
  begin
    pin := fabric_pin_sync.stage[1];
    seen := seen_sync.stage[1] | (falling_sync.stage[1] & MUTATION != 15);
    request := core_request_sync.stage[1];

    -- Sequence
    next := fabric_state;
    switch fabric_state
    case FAB_RUN:
      if pin | request | (seen & MUTATION != 3) then next := FAB_HOLD; endif;
    case FAB_HOLD:
      if request then next := FAB_ACK; endif;
    case FAB_ACK:
      if !request & !pin & !seen then
        if restart then next := FAB_HOLD; else next := FAB_RUN; endif;
      endif;
    endswitch;
    restart_next := fabric_state = FAB_ACK & next = FAB_ACK &
                    (restart | (seen & !seen_q)) & MUTATION != 1;
    clearing := (fabric_state = FAB_HOLD & (request | MUTATION = 8)) | fabric_state = FAB_ACK;
    enable_next := next = FAB_RUN & core_up_sync.stage[1] & !pin &
                   (!seen | MUTATION != 3);
    hold_sync := fabric_hold & MUTATION != 6;

    -- rx port
    -- A beat written while the core side is in reset is dropped, because
    -- the core side clears its read pointer before it leaves reset. Its
    -- reads in reset, with its synchronizer held at zero, may already have
    -- passed the slot.
    write_enable := rx_valid & !discard;
    open_next := packet_open;
    starts := !source_inside;
    if rx_valid & (write_enable | MUTATION != 13) then
      open_next := !rx_last;
    endif;
    if rx_valid then
      source_inside := !rx_last;
    endif;
    discard_next := (discard | (fabric_hold & MUTATION != 7)) & open_next;
    level_next := fill(rx.write_pointer, rx.read_sync[1]) + (write_enable ? 1 : 0);

    moved := write_enable;
    if write_enable then
      s := rx.write_pointer % DEPTH;
      assert !rx.slot[s].fresh "rx beat overwritten";
      rx.slot[s].fresh := !core_reset;
      rx.slot[s].starts := starts;
      rx.slot[s].last := rx_last;
      rx.write_pointer := step(rx.write_pointer);
    endif;
    if clearing then
      if rx.write_pointer != 0 | moved then
        assert core_reset "fabric pointers cleared while the core side compares them";
        flush(rx);
      endif;
      rx.write_pointer := 0;
    endif;

    -- tx port
    -- The partner checks what it takes, the output register is loaded from
    -- the FIFO or with a closing beat.
    if tx_ready then
      if tx_out_close then
        assert monitor_open "closing beat outside a started result";
      else
        assert tx_out.starts = !monitor_open "tx result cut or joined";
      endif;
      monitor_open := !tx_out.last;
    endif;
    empty := tx.read_pointer = tx.write_sync[1];
    output_free := !tx_valid | tx_ready;
    need_close := (tx_open | MUTATION = 12) & (close_owed | fabric_hold);
    load_fifo := output_free & (!fabric_hold | MUTATION = 5) & !need_close & !empty;
    load_close := output_free & need_close;

    moved := load_fifo;
    if load_fifo then
      s := tx.read_pointer % DEPTH;
      assert tx.slot[s].fresh "stale tx beat presented";
      tx_out := tx.slot[s];
      tx_out_close := false;
      tx.slot[s].fresh := false;
      tx.read_pointer := step(tx.read_pointer);
    elsif load_close then
      tx_out.fresh := true;
      tx_out.starts := false;
      tx_out.last := true;
      tx_out_close := true;
    endif;
    if clearing then
      if tx.read_pointer != 0 | moved then
        assert core_reset "fabric pointers cleared while the core side compares them";
        flush(tx);
      endif;
      tx.read_pointer := 0;
    endif;

    -- Fabric registers, reset by the synchronized pin
    if pin then
      packet_open := false;
      discard := false;
      ready := false;
      tx_valid := false;
      tx_open := false;
      close_owed := false;
      tx_out_close := false;
      tx_out.fresh := false;
      tx_out.starts := false;
      tx_out.last := false;
    else
      packet_open := open_next;
      discard := discard_next;
      ready := enable_next & (discard_next | level_next < DEPTH + (MUTATION = 9 ? 1 : 0));
      if load_fifo | load_close then
        tx_valid := true;
      elsif tx_ready then
        tx_valid := false;
        tx_out_close := false;
        tx_out.fresh := false;
        tx_out.starts := false;
        tx_out.last := false;
      endif;
      if load_close then
        tx_open := false;
      elsif load_fifo then
        tx_open := !tx_out.last;
      endif;
      close_owed := need_close & !load_close;
    endif;

    -- Pointer synchronizers
    if hold_sync then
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

    -- Control registers
    fabric_state := next;
    fabric_request := next = FAB_HOLD;
    fabric_ack := next = FAB_ACK;
    fabric_hold := next != FAB_RUN;
    seen_q := seen;
    restart := restart_next;
    if pin | seen | request | next != FAB_RUN then grace := false; endif;
    fabric_high := true;

    -- Synchronizers
    clock_sync(core_request_sync, core_request, late_request);
    clock_sync(core_up_sync, core_up, late_up);
    clock_sync(seen_sync, core_pin, late_seen);
    if seen_sync.stage[0] & core_pin & !core_caught then
      core_caught := true;
      new_reset();
    endif;
    clock_sync(fabric_pin_sync, fabric_pin, late_pin);
    if fabric_pin_sync.stage[0] & fabric_pin & !fabric_caught then
      fabric_caught := true;
      new_reset();
    endif;

    observe();
    if PROGRESS then fabric_ticked := true; endif;
    count_round();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric clock falling edge
-- ----------------------------------------------------------------------------

-- Only the second sampler of rst_n works on this edge. Its last stage is
-- read by the rising-edge rule above.
ruleset late_seen : boolean do
  rule "fab_clk falling edge"
    fabric_high &
    (late_seen -> PIN_LATE & may_be_late(falling_sync, core_pin))
  ==>
  begin
    fabric_high := false;
    clock_sync(falling_sync, core_pin, late_seen);
    if falling_sync.stage[0] & core_pin & !core_caught & MUTATION != 15 then
      core_caught := true;
      new_reset();
    endif;
    observe();
    count_round();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

-- Both domains out of reset, both FIFOs empty with their pointers at any
-- value (the pointer at 5 of depth 8 is the pointer at 1 with the wrap bit
-- set here)
ruleset rx_pointer : 0..START_POINTER; tx_pointer : 0..START_POINTER do
  startstate "idle"
  begin
    core_pin := false;
    fabric_pin := false;
    resets_left := RESETS;

    set_sync(core_pin_sync, false);
    set_sync(ack_sync, false);
    set_sync(fab_request_sync, false);
    core_state := CORE_RUN;
    core_pending := false;
    core_request := false;
    core_reset := false;
    core_up := true;

    set_sync(fabric_pin_sync, false);
    set_sync(seen_sync, false);
    set_sync(falling_sync, false);
    fabric_high := false;
    set_sync(core_request_sync, false);
    set_sync(core_up_sync, true);
    fabric_state := FAB_RUN;
    fabric_request := false;
    fabric_ack := false;
    fabric_hold := false;
    seen_q := false;
    restart := false;

    flush(rx);
    flush(tx);
    rx.write_pointer := rx_pointer;
    rx.read_pointer := rx_pointer;
    tx.write_pointer := tx_pointer;
    tx.read_pointer := tx_pointer;
    for i : 0..1 do
      rx.write_sync[i] := rx_pointer;
      rx.read_sync[i] := rx_pointer;
      tx.write_sync[i] := tx_pointer;
      tx.read_sync[i] := tx_pointer;
    endfor;

    ready := true;
    packet_open := false;
    discard := false;
    tx_valid := false;
    tx_open := false;
    close_owed := false;
    tx_out_close := false;
    tx_out.fresh := false;
    tx_out.starts := false;
    tx_out.last := false;

    datapath_reset := false;
    core_clean := false;
    core_tx_open := false;
    source_inside := false;
    core_expect_start := true;
    monitor_open := false;
    core_caught := true;
    fabric_caught := true;
    need_core_clear := false;
    need_fabric_clear := false;
    grace := false;
    rounds := 0;
    core_ticked := false;
    fabric_ticked := false;
  end;
end;

invariant "rx_ready is 1 during a reset"
  rx_ready() -> (out_of_reset() | grace);

invariant "handshake idle with a caught pulse not cleared"
  idle() -> (!need_core_clear & !need_fabric_clear);

invariant "fabric packet bit matches the link"
  fabric_gate() -> packet_open = source_inside;
