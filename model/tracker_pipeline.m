-- Reorder tracker pipeline, one clock edge at a time

-- A slot's read address is taken by T0, T1 and T2 at edge R, its data are
-- registered at R+1 through the 2:1 bypass mux, the loop runs in the cycle
-- that ends at R+2, and the loop register drives the write that the SRAMs
-- take at R+3. The three SRAMs see the same addresses in the same cycles, so
-- they are modelled as one row per bundle.
const
  WINDOW: 2;
  MODULUS: 8;
  HALF: MODULUS / 2;
  BUNDLES: 2;
  CHANNELS: 2;          -- frames that can close back to back (256 in the design)
  SWEEP_WAIT_LIMIT: 4;  -- edges a due sweep step may wait for a free slot
  RESTART_WAIT_LIMIT: 2;

type
  sequence_t: 0 .. MODULUS - 1;
  offset_t: 0 .. MODULUS - 1;
  ring_t: 0 .. WINDOW - 1;
  bundle_t: scalarset(BUNDLES);
  class_t: enum { IN_ORDER, REORDERED, DUPLICATE, LATE };
  kind_t: enum { FRAGMENT, SWEEP, RESTART };

  -- The window as the interface states it, by sequence number
  window_t: record
    synchronized: boolean;
    expected: sequence_t;
    received: array [sequence_t] of boolean;
    mark_valid: boolean;
    mark: sequence_t;
  end;

  -- The row as T0, T1 and T2 hold it: the bitmap is a ring indexed by the
  -- sequence number's low bits, and the mark is kept as its ring position.
  row_t: record
    synchronized: boolean;
    expected: sequence_t;
    ring: array [ring_t] of boolean;
    mark_valid: boolean;
    mark_position: ring_t;
  end;

  result_t: record
    class: class_t;
    losses: 0 .. HALF;
    depth: ring_t;
    timeouts: 0 .. WINDOW;
  end;

  -- A tracker slot. The expected fields are checking state, filled in when
  -- the slot enters from the rules applied in entry order.
  slot_t: record
    valid: boolean;
    kind: kind_t;
    bundle: bundle_t;
    sequence: sequence_t;
    expect_row: row_t;
    expect_result: result_t;
  end;

var
  -- SRAM rows, after the write taken at the last edge
  memory: array [bundle_t] of row_t;
  written_valid: boolean;
  written_bundle: bundle_t;

  -- Pipeline registers
  read_stage: slot_t;
  data_stage: slot_t;
  data: row_t;
  data_unknown: boolean;
  loop_stage: slot_t;
  loop_old: row_t;
  loop_new: row_t;

  -- Slot sources
  sweep_pending: boolean;
  sweep_wait: 0 .. SWEEP_WAIT_LIMIT;
  sweep_next: bundle_t;
  restart_pending: boolean;
  restart_bundle: bundle_t;
  restart_wait: 0 .. RESTART_WAIT_LIMIT;
  open_frames: 0 .. CHANNELS;

  -- The rules applied in entry order (checking state)
  reference: array [bundle_t] of window_t;

-- Rules as the interface states them

function offset(number: sequence_t; expected: sequence_t): offset_t;
begin
  return (number + MODULUS - expected) % MODULUS;
end;

function highest_offset(w: window_t): offset_t;
var
  highest: offset_t;
begin
  highest := 0;
  for n: sequence_t do
    if w.received[n] & offset(n, w.expected) < WINDOW
       & offset(n, w.expected) > highest then
      highest := offset(n, w.expected);
    end;
  end;
  return highest;
end;

procedure pass_expected(var w: window_t);
begin
  w.received[w.expected] := false;
  if w.mark_valid & w.mark = w.expected then
    w.mark_valid := false;
    undefine w.mark;
  end;
  w.expected := (w.expected + 1) % MODULUS;
end;

procedure skip_received(var w: window_t);
begin
  while w.received[w.expected] do
    pass_expected(w);
  end;
end;

procedure rules_restart(var w: window_t);
begin
  w.synchronized := false;
  undefine w.expected;
  w.mark_valid := false;
  undefine w.mark;
  for n: sequence_t do
    w.received[n] := false;
  end;
end;

procedure rules_fragment(var w: window_t; s: sequence_t; var r: result_t);
var
  d: offset_t;
begin
  r.class := IN_ORDER;
  r.losses := 0;
  r.depth := 0;
  r.timeouts := 0;

  if !w.synchronized then
    w.synchronized := true;
    w.expected := (s + 1) % MODULUS;
    return;
  end;

  d := offset(s, w.expected);
  if d = 0 then
    if highest_offset(w) > 0 then
      r.class := REORDERED;
      r.depth := highest_offset(w);
    end;
    w.received[s] := true;
    skip_received(w);
  elsif d < WINDOW & w.received[s] then
    r.class := DUPLICATE;
  elsif d < WINDOW then
    if highest_offset(w) > d then
      r.class := REORDERED;
      r.depth := highest_offset(w) - d;
    end;
    w.received[s] := true;
  elsif d < HALF then
    while offset(s, w.expected) >= WINDOW do
      if !w.received[w.expected] then
        r.losses := r.losses + 1;
      end;
      pass_expected(w);
    end;
    w.received[s] := true;
    skip_received(w);
  else
    r.class := LATE;
  end;
end;

procedure rules_visit(var w: window_t; var r: result_t);
var
  highest: offset_t;
begin
  r.timeouts := 0;
  if w.synchronized then
    if w.mark_valid then
      while w.mark_valid do
        if !w.received[w.expected] then
          r.timeouts := r.timeouts + 1;
        end;
        pass_expected(w);
      end;
      skip_received(w);
    end;
    highest := highest_offset(w);
    if highest > 0 then
      w.mark_valid := true;
      w.mark := (w.expected + highest) % MODULUS;
    end;
  end;
end;

-- Row as the SRAMs hold it
function row_of(w: window_t): row_t;
var
  r: row_t;
begin
  r.synchronized := w.synchronized;
  r.expected := 0;
  r.mark_valid := w.mark_valid;
  r.mark_position := 0;
  for p: ring_t do
    r.ring[p] := false;
  end;
  if w.synchronized then
    r.expected := w.expected;
    for n: sequence_t do
      if w.received[n] then
        r.ring[n % WINDOW] := true;
      end;
    end;
    if w.mark_valid then
      r.mark_position := w.mark % WINDOW;
    end;
  end;
  return r;
end;

function row_matches(r: row_t; w: window_t): boolean;
var
  expected_row: row_t;
begin
  expected_row := row_of(w);
  return r = expected_row;
end;

function idle_row(): row_t;
var
  r: row_t;
begin
  r.synchronized := false;
  r.expected := 0;
  r.mark_valid := false;
  r.mark_position := 0;
  for p: ring_t do
    r.ring[p] := false;
  end;
  return r;
end;

-- The loop, on the ring

function ring_offset(r: row_t; p: ring_t): ring_t;
begin
  return (p + WINDOW - r.expected % WINDOW) % WINDOW;
end;

function bit_at(r: row_t; k: ring_t): boolean;
begin
  return r.ring[(r.expected + k) % WINDOW];
end;

-- First zero from the base and the mask of the ones before it
procedure advance_from(var r: row_t; base: sequence_t);
var
  run: 0 .. WINDOW;
begin
  run := 0;
  while run < WINDOW & r.ring[(base + run) % WINDOW] do
    r.ring[(base + run) % WINDOW] := false;
    run := run + 1;
  end;
  r.expected := (base + run) % MODULUS;
end;

-- The mark is cleared by comparing its offset with the advance of E. Its
-- ring bit can't tell, because a slide can place S on the mark's position.
procedure clear_passed_mark(var r: row_t; old_expected: sequence_t);
var
  mark_offset: ring_t;
begin
  if r.mark_valid then
    mark_offset := (r.mark_position + WINDOW - old_expected % WINDOW) % WINDOW;
    if mark_offset < offset(r.expected, old_expected) then
      r.mark_valid := false;
      r.mark_position := 0;
    end;
  end;
end;

procedure loop_fragment(var r: row_t; s: sequence_t);
var
  d: offset_t;
  old_expected: sequence_t;
  keep_window: boolean;
  base: sequence_t;
begin
  if !r.synchronized then
    r := idle_row();
    r.synchronized := true;
    r.expected := (s + 1) % MODULUS;
    return;
  end;

  d := offset(s, r.expected);
  old_expected := r.expected;
  keep_window := d >= HALF | (d >= 1 & d < WINDOW & r.ring[s % WINDOW]);
  if keep_window then
    return;
  end;

  -- Slide: clear every position passed over before S is set
  base := r.expected;
  if d >= WINDOW then
    for k: ring_t do
      if k + WINDOW <= d then
        r.ring[(old_expected + k) % WINDOW] := false;
      end;
    end;
    base := (s + MODULUS - (WINDOW - 1)) % MODULUS;
  end;

  cover d >= WINDOW & r.mark_valid & r.mark_position = s % WINDOW
    "slide places the fragment on the mark's ring position";

  r.ring[s % WINDOW] := true;
  advance_from(r, base);
  clear_passed_mark(r, old_expected);
end;

procedure loop_sweep(var r: row_t);
var
  mark_offset: ring_t;
  old_expected: sequence_t;
  highest: ring_t;
begin
  if !r.synchronized then
    return;
  end;

  if r.mark_valid then
    old_expected := r.expected;
    mark_offset := ring_offset(r, r.mark_position);
    for k: ring_t do
      if k <= mark_offset then
        r.ring[(old_expected + k) % WINDOW] := false;
      end;
    end;
    advance_from(r, (old_expected + mark_offset + 1) % MODULUS);
    r.mark_valid := false;
    r.mark_position := 0;
  end;

  highest := 0;
  for k: ring_t do
    if k > 0 & bit_at(r, k) then
      highest := k;
    end;
  end;
  if highest > 0 then
    r.mark_valid := true;
    r.mark_position := (r.expected + highest) % WINDOW;
  end;
end;

procedure loop_step(var r: row_t; slot: slot_t);
begin
  switch slot.kind
  case FRAGMENT:
    loop_fragment(r, slot.sequence);
  case SWEEP:
    loop_sweep(r);
  case RESTART:
    r := idle_row();
  end;
end;

-- Statistics, one stage after the loop, from the registered old row

function count_below(r: row_t; limit: offset_t): 0 .. WINDOW;
var
  count: 0 .. WINDOW;
begin
  count := 0;
  for k: ring_t do
    if k > 0 & k < limit & bit_at(r, k) then
      count := count + 1;
    end;
  end;
  return count;
end;

function statistics(old: row_t; slot: slot_t): result_t;
var
  r: result_t;
  d: offset_t;
  highest: ring_t;
  mark_offset: ring_t;
begin
  r.class := IN_ORDER;
  r.losses := 0;
  r.depth := 0;
  r.timeouts := 0;

  if slot.kind = FRAGMENT & old.synchronized then
    d := offset(slot.sequence, old.expected);
    highest := 0;
    for k: ring_t do
      if bit_at(old, k) then
        highest := k;
      end;
    end;
    if d >= HALF then
      r.class := LATE;
    elsif d >= 1 & d < WINDOW & old.ring[slot.sequence % WINDOW] then
      r.class := DUPLICATE;
    elsif d >= WINDOW then
      r.losses := d - WINDOW + 1 - count_below(old, d - WINDOW + 1);
    elsif highest > d then
      r.class := REORDERED;
      r.depth := highest - d;
    end;
  end;

  if slot.kind = SWEEP & old.mark_valid then
    mark_offset := ring_offset(old, old.mark_position);
    r.timeouts := mark_offset - count_below(old, mark_offset);
  end;

  cover r.class = REORDERED "reordered";
  cover r.class = DUPLICATE "duplicate";
  cover r.class = LATE "late";
  cover r.losses >= 1 & slot.kind = FRAGMENT "slide with a loss";
  cover r.timeouts >= 1 "timeout";

  return r;
end;

-- Pipeline

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.kind;
  undefine slot.bundle;
  undefine slot.sequence;
  undefine slot.expect_row;
  undefine slot.expect_result;
end;

-- A slot enters the read stage and the rules are applied to it in order
procedure enter(kind: kind_t; b: bundle_t; s: sequence_t);
var
  slot: slot_t;
  r: result_t;
begin
  clear_slot(slot);
  slot.valid := true;
  slot.kind := kind;
  slot.bundle := b;
  r.class := IN_ORDER;
  r.losses := 0;
  r.depth := 0;
  r.timeouts := 0;
  switch kind
  case FRAGMENT:
    slot.sequence := s;
    rules_fragment(reference[b], s, r);
  case SWEEP:
    rules_visit(reference[b], r);
  case RESTART:
    rules_restart(reference[b]);
  end;
  slot.expect_row := row_of(reference[b]);
  slot.expect_result := r;
  read_stage := slot;
end;

function other_bundle(b: bundle_t): bundle_t;
var
  next: bundle_t;
begin
  next := b;
  for c: bundle_t do
    if c != b then
      next := c;
    end;
  end;
  return next;
end;

-- One rising edge, with or without a fragment on the descriptor bus in the
-- cycle before it. Other descriptors are left out: they leave the window
-- alone and keep the slot busy, as a fragment does.
procedure clock(fragment: boolean; b: bundle_t; s: sequence_t);
var
  read_data: row_t;
  read_unknown: boolean;
  loop_in: row_t;
  loop_out: row_t;
  result: result_t;
begin
  -- SRAM read at the falling edge. The row that port 0 writes at the same
  -- falling edge reads as unknown.
  undefine read_data;
  read_unknown := false;
  if read_stage.valid then
    if written_valid & written_bundle = read_stage.bundle then
      read_unknown := true;
    else
      read_data := memory[read_stage.bundle];
    end;
  end;

  -- Loop, with the loop register fed back for the same bundle
  undefine loop_in;
  undefine loop_out;
  if data_stage.valid then
    if loop_stage.valid & loop_stage.bundle = data_stage.bundle then
      cover data_stage.kind = FRAGMENT & loop_stage.kind = FRAGMENT
        "fragment one slot after a fragment of its bundle";
      cover data_stage.kind = FRAGMENT & loop_stage.kind = SWEEP
        "fragment one slot after a sweep step of its bundle";
      cover data_stage.kind = SWEEP & loop_stage.kind = FRAGMENT
        "sweep step one slot after a fragment of its bundle";
      cover data_stage.kind = FRAGMENT & loop_stage.kind = RESTART
        "fragment one slot after a restart of its bundle";
      loop_in := loop_new;
    else
      assert !data_unknown "loop uses an unknown SRAM word";
      loop_in := data;
    end;
    loop_out := loop_in;
    loop_step(loop_out, data_stage);
    assert loop_out = data_stage.expect_row "window update differs from the rules";
  end;

  -- Statistics from the registered copies
  if loop_stage.valid then
    result := statistics(loop_old, loop_stage);
    assert result = loop_stage.expect_result "statistics differ from the rules";
  end;

  -- Data register behind the 2:1 bypass mux. The bypass input holds the
  -- newer of the loop register and the row written in this cycle. The latter
  -- is a register of its own in the design and the SRAM row in this model.
  if read_stage.valid & loop_stage.valid & loop_stage.bundle = read_stage.bundle then
    cover read_stage.kind = FRAGMENT & loop_stage.kind = FRAGMENT
      & !(data_stage.valid & data_stage.bundle = read_stage.bundle)
      "fragment two slots after a fragment of its bundle, other bundle between";
    cover read_unknown & data_stage.valid & data_stage.bundle = read_stage.bundle
      "same bundle in four slots in a row";
    read_data := loop_new;
    read_unknown := false;
  elsif read_stage.valid & written_valid & written_bundle = read_stage.bundle then
    cover read_stage.kind = FRAGMENT & !loop_stage.valid & !data_stage.valid
      "fragment three slots after one of its bundle, nothing between";
    cover read_stage.kind = FRAGMENT & loop_stage.valid & data_stage.valid
      "fragment three slots after one of its bundle, other bundle between";
    read_data := memory[read_stage.bundle];
    read_unknown := false;
  end;

  -- Write port takes the loop register
  if loop_stage.valid then
    memory[loop_stage.bundle] := loop_new;
  end;
  written_valid := loop_stage.valid;
  if loop_stage.valid then
    written_bundle := loop_stage.bundle;
  else
    undefine written_bundle;
  end;

  -- Shift the pipeline
  if data_stage.valid then
    loop_stage := data_stage;
    loop_old := loop_in;
    loop_new := loop_out;
  else
    clear_slot(loop_stage);
    undefine loop_old;
    undefine loop_new;
  end;

  if read_stage.valid then
    data_stage := read_stage;
    data := read_data;
    data_unknown := read_unknown;
    if read_unknown then
      undefine data;
    end;
  else
    clear_slot(data_stage);
    undefine data;
    data_unknown := false;
  end;

  -- Slot sources in priority order: descriptor, restart command, sweep step
  clear_slot(read_stage);
  if fragment then
    open_frames := open_frames - 1;
    enter(FRAGMENT, b, s);
  else
    if open_frames < CHANNELS then
      open_frames := open_frames + 1;
    end;
    if restart_pending then
      enter(RESTART, restart_bundle, 0);
      restart_pending := false;
      undefine restart_bundle;
    elsif sweep_pending then
      enter(SWEEP, sweep_next, 0);
      sweep_next := other_bundle(sweep_next);
      sweep_pending := false;
    end;
  end;

  if restart_pending then
    assert restart_wait < RESTART_WAIT_LIMIT "restart command starved";
    restart_wait := restart_wait + 1;
    cover restart_wait = RESTART_WAIT_LIMIT "restart command waits longest";
  else
    restart_wait := 0;
  end;

  if sweep_pending then
    assert sweep_wait < SWEEP_WAIT_LIMIT "sweep step starved";
    sweep_wait := sweep_wait + 1;
    cover sweep_wait = SWEEP_WAIT_LIMIT "sweep step waits longest";
  else
    sweep_wait := 0;
  end;
end;

-- A register command may start only after the last one has left the
-- pipeline, as on the register bus.
function restart_allowed(): boolean;
begin
  return !restart_pending
         & !(read_stage.valid & read_stage.kind = RESTART)
         & !(data_stage.valid & data_stage.kind = RESTART)
         & !(loop_stage.valid & loop_stage.kind = RESTART);
end;

-- Fragment S at offset D from the rules' expected number. Offsets 0 to 4
-- give every class, and a slide over a received number. The first fragment
-- of an unsynchronized bundle is 0, since the rules don't depend on it.
function sequence_at(b: bundle_t; d: offset_t): sequence_t;
begin
  if reference[b].synchronized then
    return (reference[b].expected + d) % MODULUS;
  else
    return 0;
  end;
end;

startstate "after initialization"
begin
  for b: bundle_t do
    memory[b] := idle_row();
    rules_restart(reference[b]);
  end;
  written_valid := false;
  undefine written_bundle;
  clear_slot(read_stage);
  clear_slot(data_stage);
  undefine data;
  data_unknown := false;
  clear_slot(loop_stage);
  undefine loop_old;
  undefine loop_new;
  sweep_pending := false;
  sweep_wait := 0;
  for b: bundle_t do
    sweep_next := b;
  end;
  restart_pending := false;
  undefine restart_bundle;
  restart_wait := 0;
  open_frames := 0;
end;

-- A sweep step and a restart command can fall due before any edge

procedure requests(due: boolean; command: boolean; b: bundle_t);
begin
  sweep_pending := sweep_pending | due;
  if command then
    restart_pending := true;
    restart_bundle := b;
  end;
end;

ruleset due: boolean; command: boolean; c: bundle_t do
  rule "edge, no descriptor"
    !(due & sweep_pending) & (command ? restart_allowed() : c = sweep_next)
  ==>
  begin
    requests(due, command, c);
    clock(false, c, 0);
  end;

  ruleset b: bundle_t; d: 0 .. HALF do
    rule "edge, fragment"
      open_frames > 0 & !(due & sweep_pending) & (command ? restart_allowed() : c = sweep_next)
      & (reference[b].synchronized | d = 0)
    ==>
    begin
      requests(due, command, c);
      clock(true, b, sequence_at(b, d));
    end;
  end;
end;

-- With the pipeline empty the SRAM rows are the rules' windows
invariant "rows match the rules when the pipeline is empty"
  (!read_stage.valid & !data_stage.valid & !loop_stage.valid) ->
    forall b: bundle_t do
      row_matches(memory[b], reference[b])
    end;
