const
  -- Either reset reaches the core side before a request that the ring side
  -- drops in that reset can reach the core. This holds while a clk period
  -- plus a setup window is shorter than two ring_clk periods.
  ORDERED_RESET: true;

type
  count_t: 0..2;

var
  -- RESET PINS AND COPIES (true is asserted)
  ring_pin: boolean;
  core_pin: boolean;
  ring_in_ring: boolean;
  ring_in_core: boolean;
  core_in_ring: boolean;
  core_in_core: boolean;

  -- a pin rises only after each side has been cleared by it
  ring_done_ring: boolean;
  ring_done_core: boolean;
  core_done_ring: boolean;
  core_done_core: boolean;

  -- RING SIDE
  req: boolean;
  ack_meta: boolean;
  ack_seen: boolean;
  follow: boolean;            -- the latest access still has to be answered
  hit: boolean;               -- core reset seen while it is answered

  -- CORE SIDE
  req_meta: boolean;
  req_seen: boolean;
  ack: boolean;
  hold_cleared: boolean;      -- response cut off by a reset

  -- CHECKER STATE
  ring_settled: boolean;
  core_settled: boolean;
  current_valid: boolean;     -- an access was sent since power-up
  current_executions: count_t;
  hold_current: boolean;      -- the held response belongs to the latest access
  answered_ok: boolean;

function ring_held(): boolean;
begin
  return ring_in_ring | core_in_ring;
end;

function core_held(): boolean;
begin
  return ring_in_core | core_in_core;
end;

function settled(): boolean;
begin
  return ring_settled & core_settled;
end;

-- POWER-UP
-- Both pins are low and every flop holds any value.
ruleset r0: boolean; r1: boolean; r2: boolean; r3: boolean; r4: boolean;
        c0: boolean; c1: boolean; c2: boolean; c3: boolean; c4: boolean;
        s0: boolean; s1: boolean; s2: boolean; s3: boolean do
startstate "power-up"
  ring_pin := true;
  core_pin := true;
  ring_in_ring := s0;
  core_in_ring := s1;
  ring_in_core := s2;
  core_in_core := s3;
  ring_done_ring := false;
  ring_done_core := false;
  core_done_ring := false;
  core_done_core := false;

  req := r0;
  ack_meta := r1;
  ack_seen := r2;
  follow := r3;
  hit := r4;

  req_meta := c0;
  req_seen := c1;
  ack := c2;
  hold_cleared := c3;

  ring_settled := false;
  core_settled := false;
  current_valid := false;
  undefine current_executions;
  hold_current := c4;
  answered_ok := false;

  if !follow then
    undefine hit;
  end;
end;
end;

-- RESET PINS
-- Either pin can fall at any step.
rule "ring reset pin falls"
  !ring_pin
==>
  ring_pin := true;
  ring_done_ring := false;
  ring_done_core := false;
end;

rule "ring reset pin rises"
  ring_pin & ring_done_ring & ring_done_core
==>
  ring_pin := false;
end;

rule "core reset pin falls"
  !core_pin
==>
  core_pin := true;
  core_done_ring := false;
  core_done_core := false;
end;

rule "core reset pin rises"
  core_pin & core_done_ring & core_done_core
==>
  core_pin := false;
end;

-- RESET SYNCHRONIZERS
-- Every synchronizer stage takes a step of its own, so its delay is free.
rule "ring reset copy in ring_clk"
  ring_in_ring != ring_pin
==>
  ring_in_ring := ring_pin;
end;

rule "core reset copy in ring_clk"
  core_in_ring != core_pin
==>
  core_in_ring := core_pin;
end;

rule "ring reset copy in clk"
  ring_in_core != ring_pin
==>
  ring_in_core := ring_pin;
end;

rule "core reset copy in clk"
  core_in_core != core_pin
==>
  core_in_core := core_pin;
end;

-- RING SIDE
rule "ring side held in reset"
  ring_held()
  & (req | ack_meta | ack_seen
     | (ring_in_ring & follow)
     | (core_in_ring & follow & !hit)
     | (ring_in_ring & ring_pin & !ring_done_ring)
     | (core_in_ring & core_pin & !core_done_ring))
==>
  req := false;
  ack_meta := false;
  ack_seen := false;
  if core_in_ring & follow then
    hit := true;
  end;
  if ring_in_ring then
    -- the frame being answered is lost with the node
    follow := false;
    undefine hit;
  end;
  if ring_in_ring & ring_pin then
    ring_done_ring := true;
  end;
  if core_in_ring & core_pin then
    core_done_ring := true;
  end;
  ring_settled := true;
end;

rule "acknowledge sampled"
  !ring_held() & ack_meta != ack
==>
  ack_meta := ack;
end;

rule "acknowledge synchronized"
  !ring_held() & ack_seen != ack_meta
==>
  ack_seen := ack_meta;
end;

rule "ring sends an access"
  !ring_held() & !follow & req = ack_seen
==>
  req := !req;
  follow := true;
  hit := false;
  current_valid := true;
  current_executions := 0;
  hold_current := false;
end;

-- An answer may be formed at any step, so that a late acknowledge is covered.
rule "ring answers"
  follow & !ring_in_ring
==>
  if hit | core_in_ring | req != ack_seen | hold_cleared then
    answered_ok := false;
  else
    if settled() then
      assert current_valid & current_executions = 1 & hold_current
        "answered OK without exactly one execution";
    end;
    answered_ok := true;
  end;
  follow := false;
  undefine hit;
end;

-- CORE SIDE
rule "core side held in reset"
  core_held()
  & (ack | req_meta | req_seen
     | (ring_in_core & ring_pin & !ring_done_core)
     | (core_in_core & core_pin & !core_done_core))
==>
  if ack then
    hold_cleared := true;
  end;
  ack := false;
  req_meta := false;
  req_seen := false;
  if ring_in_core & ring_pin then
    ring_done_core := true;
  end;
  if core_in_core & core_pin then
    core_done_core := true;
  end;
  core_settled := true;
end;

rule "request sampled"
  !core_held() & req_meta != req
  & !(ORDERED_RESET & ring_pin & ring_in_ring & !ring_in_core)
  & !(ORDERED_RESET & core_pin & core_in_ring & !core_in_core)
==>
  req_meta := req;
end;

rule "request synchronized"
  !core_held() & req_seen != req_meta
==>
  req_seen := req_meta;
end;

rule "core executes"
  !core_held() & req_seen != ack
==>
  if settled() then
    assert current_valid "executed without a request";
    assert current_executions = 0 "executed twice";
  end;
  if current_valid & current_executions < 2 then
    current_executions := current_executions + 1;
  end;
  ack := req_seen;
  hold_current := true;
  hold_cleared := false;
end;

-- PROPERTIES
liveness "the handshake can close with both resets released"
  !ring_pin & !core_pin & !ring_held() & !core_held() & !follow
  & req = ack & ack_meta = ack & ack_seen = ack & req_meta = req & req_seen = req;

liveness "an access can still be answered OK"
  answered_ok;
