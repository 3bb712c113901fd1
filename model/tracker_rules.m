-- Reorder tracker window rules, one message at a time

-- The design has a window of 64 and a modulus of 4096 or 2^24. At these sizes
-- every case of the rules still occurs: a slide that passes received numbers,
-- a late fragment, and sequence numbers that wrap.
const
  WINDOW: 4;
  MODULUS: 16;
  HALF: MODULUS / 2;
  BUNDLES: 2;

type
  sequence_t: 0 .. MODULUS - 1;
  offset_t: 0 .. MODULUS - 1;
  bundle_t: 0 .. BUNDLES - 1;
  count_t: 0 .. 2;
  class_t: enum { IN_ORDER, REORDERED, DUPLICATE, LATE };

  -- The received set is kept by sequence number, so that a bit outside the
  -- window can be seen. Expected and mark are undefined while unused.
  window_t: record
    synchronized: boolean;
    expected: sequence_t;
    received: array [sequence_t] of boolean;
    mark_valid: boolean;
    mark: sequence_t;
  end;

  -- Checking state only: how often each number has been counted (received,
  -- lost or timed out) since it last entered the window, and whether it was
  -- a hole at the last sweep visit.
  ghost_t: record
    counted: array [sequence_t] of count_t;
    hole_seen: array [sequence_t] of boolean;
  end;

var
  window: array [bundle_t] of window_t;
  ghost: array [bundle_t] of ghost_t;
  sweep_next: bundle_t;

-- Window arithmetic

function offset(number: sequence_t; expected: sequence_t): offset_t;
begin
  return (number + MODULUS - expected) % MODULUS;
end;

function in_window(w: window_t; number: sequence_t): boolean;
begin
  return w.synchronized & offset(number, w.expected) < WINDOW;
end;

function is_hole(w: window_t; number: sequence_t): boolean;
begin
  if !in_window(w, number) | w.received[number] then
    return false;
  end;
  for n: sequence_t do
    if in_window(w, n) & w.received[n]
       & offset(n, w.expected) > offset(number, w.expected) then
      return true;
    end;
  end;
  return false;
end;

-- Highest received offset, 0 for an empty window
function highest_offset(w: window_t): offset_t;
var
  highest: offset_t;
begin
  highest := 0;
  for n: sequence_t do
    if in_window(w, n) & w.received[n] & offset(n, w.expected) > highest then
      highest := offset(n, w.expected);
    end;
  end;
  return highest;
end;

procedure count_number(var g: ghost_t; number: sequence_t);
begin
  assert g.counted[number] = 0 "sequence number counted twice";
  g.counted[number] := g.counted[number] + 1;
end;

-- E moves past one number, which must have been counted exactly once
procedure pass_expected(var w: window_t; var g: ghost_t);
var
  number: sequence_t;
begin
  number := w.expected;
  assert g.counted[number] = 1 "number passed without being counted once";
  g.counted[number] := 0;
  g.hole_seen[number] := false;
  w.received[number] := false;
  if w.mark_valid & w.mark = number then
    w.mark_valid := false;
    undefine w.mark;
  end;
  w.expected := (number + 1) % MODULUS;
end;

procedure skip_received(var w: window_t; var g: ghost_t);
begin
  while w.received[w.expected] do
    pass_expected(w, g);
  end;
end;

-- Fragment of sequence number S
procedure fragment(var w: window_t; var g: ghost_t; s: sequence_t);
var
  d: offset_t;
  class: class_t;
  losses: 0 .. MODULUS;
  depth: offset_t;
  had_mark: boolean;
  wrapped: boolean;
begin
  had_mark := w.mark_valid;
  wrapped := false;
  d := 0;
  losses := 0;
  depth := 0;

  if !w.synchronized then
    for n: sequence_t do
      assert !w.received[n] & g.counted[n] = 0 "unsynchronized bundle holds a window";
    end;
    count_number(g, s);
    w.synchronized := true;
    w.expected := s;
    pass_expected(w, g);
    class := IN_ORDER;

  else
    d := offset(s, w.expected);
    wrapped := s < w.expected;
    if d = 0 then
      if highest_offset(w) > 0 then
        class := REORDERED;
        depth := highest_offset(w);
      else
        class := IN_ORDER;
      end;
      w.received[s] := true;
      count_number(g, s);
      skip_received(w, g);

    elsif d < WINDOW & w.received[s] then
      class := DUPLICATE;

    elsif d < WINDOW then
      if highest_offset(w) > d then
        class := REORDERED;
        depth := highest_offset(w) - d;
      else
        class := IN_ORDER;
      end;
      w.received[s] := true;
      count_number(g, s);

    elsif d < HALF then
      while offset(s, w.expected) >= WINDOW do
        if !w.received[w.expected] then
          losses := losses + 1;
          count_number(g, w.expected);
        end;
        pass_expected(w, g);
      end;
      w.received[s] := true;
      count_number(g, s);
      skip_received(w, g);
      class := IN_ORDER;

    elsif d < MODULUS then
      class := LATE;

    else
      error "fragment offset outside the modulus";
    end;
  end;

  -- Cases that must occur
  cover class = IN_ORDER & d > 0 & d < WINDOW "in-order fragment inside the window";
  cover class = REORDERED & d = 0 "expected fragment with later numbers received";
  cover class = REORDERED & d > 0 "reordered fragment inside the window";
  cover class = DUPLICATE "duplicate";
  cover class = LATE "late";
  cover losses >= 2 & losses + WINDOW < d + 1 "slide over holes and received numbers";
  cover had_mark & !w.mark_valid & class != LATE "fragment moves E past the mark";
  cover wrapped & class != DUPLICATE & class != LATE "window across the wrap";

  -- Results the statistics would get
  assert class = REORDERED | depth = 0 "depth given for a fragment not reordered";
  assert class != REORDERED | (depth >= 1 & depth < WINDOW) "reorder depth out of range";
  assert losses = 0 | d >= WINDOW "loss counted without a slide";
  assert losses <= HALF - WINDOW "more losses than numbers passed";
end;

-- Sweep visit
procedure visit(var w: window_t; var g: ghost_t);
var
  timeouts: 0 .. WINDOW;
  highest: offset_t;
begin
  timeouts := 0;

  if !w.synchronized then
    if w.mark_valid then
      error "mark valid on an unsynchronized bundle";
    end;

  else
    -- Time out every hole below the mark recorded at the last visit
    if w.mark_valid then
      assert in_window(w, w.mark) & w.received[w.mark] "mark outside the window";
      while w.mark_valid do
        if !w.received[w.expected] then
          timeouts := timeouts + 1;
          count_number(g, w.expected);
        end;
        pass_expected(w, g);
      end;
      skip_received(w, g);
    end;

    cover timeouts >= 2 "several holes timed out at one visit";

    -- A hole of the last visit must be gone by now
    for n: sequence_t do
      if g.hole_seen[n] & is_hole(w, n) then
        error "hole not timed out by the second visit after it appeared";
      end;
    end;

    -- Record the new mark and the holes it covers
    highest := highest_offset(w);
    if highest > 0 then
      w.mark_valid := true;
      w.mark := (w.expected + highest) % MODULUS;
    end;
    for n: sequence_t do
      g.hole_seen[n] := is_hole(w, n);
    end;
  end;
end;

-- Restart command, and the state after the initialization pass
procedure restart(var w: window_t; var g: ghost_t);
begin
  w.synchronized := false;
  undefine w.expected;
  w.mark_valid := false;
  undefine w.mark;
  for n: sequence_t do
    w.received[n] := false;
    g.counted[n] := 0;
    g.hole_seen[n] := false;
  end;
end;

startstate "after initialization"
begin
  for b: bundle_t do
    restart(window[b], ghost[b]);
  end;
  sweep_next := 0;
end;

-- Messages

ruleset b: bundle_t; s: sequence_t do
  rule "fragment"
  begin
    fragment(window[b], ghost[b], s);
  end;
end;

rule "sweep visit"
begin
  visit(window[sweep_next], ghost[sweep_next]);
  sweep_next := (sweep_next + 1) % BUNDLES;
end;

ruleset b: bundle_t do
  rule "restart"
  begin
    restart(window[b], ghost[b]);
  end;
end;

-- Window invariants

invariant "expected number never in the bitmap"
  forall b: bundle_t do
    window[b].synchronized -> !window[b].received[window[b].expected]
  end;

invariant "bitmap only inside the window"
  forall b: bundle_t do
    forall n: sequence_t do
      window[b].received[n] -> in_window(window[b], n)
    end
  end;

invariant "every number counted once as received, lost or timed out"
  forall b: bundle_t do
    forall n: sequence_t do
      ghost[b].counted[n] = (window[b].received[n] ? 1 : 0)
    end
  end;

invariant "mark inside the window when valid"
  forall b: bundle_t do
    window[b].mark_valid ->
      (in_window(window[b], window[b].mark) & window[b].received[window[b].mark])
  end;

invariant "unsynchronized bundle holds nothing"
  forall b: bundle_t do
    !window[b].synchronized ->
      (!window[b].mark_valid & forall n: sequence_t do !window[b].received[n] end)
  end;
