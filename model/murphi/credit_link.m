-- ============================================================================
-- credit_link.m   Mesh link credit loop between two tiles
-- ============================================================================

const
  CAPACITY     : 2;       -- receiver input buffer entries, 8 in the design
  WIRE         : 4;       -- messages a wire model holds, room for an overrun
  SEQUENCES    : 4;       -- flit numbers kept to check order

  -- 0 joint core reset only, 1 sending tile alone, 2 receiving tile alone
  RESET_ALONE  : 0;

  -- link-enable bits may be written while traffic runs
  LIVE_ENABLE  : false;

type
  count_t : 0..CAPACITY;
  entry_t : 0..WIRE-1;
  seq_t   : 0..SEQUENCES-1;
  phase_t : enum { CONFIGURE, TRAFFIC };

  queue_t : record
    count : 0..WIRE;
    entry : array [entry_t] of seq_t;
  end;

var
  phase        : phase_t;

  -- sending tile, output side of the link
  send_enable  : boolean;
  send_credits : count_t;
  send_next    : seq_t;

  -- wires between the pin registers
  flit_wire    : queue_t;
  credit_wire  : 0..WIRE;

  -- a tile reset alone waits for its link-enable write
  rewrite_send : boolean;
  rewrite_recv : boolean;

  -- receiving tile, input side of the link
  recv_enable  : boolean;
  recv_buffer  : queue_t;
  recv_expect  : seq_t;

-- ============================================================================
-- Queue procedures
-- ============================================================================

procedure clear_queue(var queue : queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure push(var queue : queue_t; flit : seq_t);
begin
  queue.entry[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t; var flit : seq_t);
begin
  flit := queue.entry[0];
  for i : entry_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Both tiles leave reset together, so one atomic step stands for the whole
-- reset. Release skew between tiles is a cycle or two, far below the time a
-- link-enable write takes, and every link is absent until it is written.
procedure joint_reset();
begin
  phase := CONFIGURE;
  send_enable := false;
  send_credits := CAPACITY;
  send_next := 0;
  clear_queue(flit_wire);
  credit_wire := 0;
  recv_enable := false;
  clear_queue(recv_buffer);
  recv_expect := 0;
  rewrite_send := false;
  rewrite_recv := false;
end;

startstate "core reset"
  joint_reset();
end;

rule "core reset of both tiles"
  true
==>
  joint_reset();
end;

rule "sending tile reset alone"
  RESET_ALONE = 1
==>
  send_enable := false;
  send_credits := CAPACITY;
  rewrite_send := true;
end;

-- Flits that arrive after this are taken as a fresh sequence.
rule "receiving tile reset alone"
  RESET_ALONE = 2
==>
  recv_enable := false;
  clear_queue(recv_buffer);
  undefine recv_expect;
  rewrite_recv := true;
end;

-- ============================================================================
-- Link-enable writes
-- ============================================================================

rule "enable link at sender"
  phase = CONFIGURE & !send_enable
==>
  send_enable := true;
end;

rule "enable link at receiver"
  phase = CONFIGURE & !recv_enable
==>
  recv_enable := true;
end;

-- Traffic starts once both ends agree, present or absent.
rule "start traffic"
  phase = CONFIGURE & send_enable = recv_enable
==>
  phase := TRAFFIC;
end;

rule "enable sender again after its reset"
  rewrite_send
==>
  send_enable := true;
  rewrite_send := false;
end;

rule "enable receiver again after its reset"
  rewrite_recv
==>
  recv_enable := true;
  rewrite_recv := false;
end;

ruleset present : boolean do
  rule "write sender bit in traffic"
    LIVE_ENABLE & phase = TRAFFIC & send_enable != present
  ==>
    send_enable := present;
  end;

  rule "write receiver bit in traffic"
    LIVE_ENABLE & phase = TRAFFIC & recv_enable != present
  ==>
    recv_enable := present;
  end;
end;

-- ============================================================================
-- Sender
-- ============================================================================

-- A flit routed to an absent link is dropped before it reaches the link, so
-- it leaves no trace here.
rule "send flit"
  phase = TRAFFIC & send_enable & send_credits > 0
==>
  assert flit_wire.count < WIRE "wire model overrun";
  push(flit_wire, send_next);
  send_next := (send_next + 1) % SEQUENCES;
  send_credits := send_credits - 1;
end;

rule "credit arrives"
  credit_wire > 0
==>
  credit_wire := credit_wire - 1;
  if send_enable then
    assert send_credits < CAPACITY "credit arrives at a full credit counter";
    send_credits := send_credits + 1;
  end;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

rule "flit arrives"
  flit_wire.count > 0
==>
var
  flit : seq_t;
begin
  pop(flit_wire, flit);
  if recv_enable then
    assert recv_buffer.count < CAPACITY "flit arrives at a full buffer";
    push(recv_buffer, flit);
  end;
end;

-- Forwarded, ejected and dropped heads free the entry in the same way.
rule "head leaves buffer"
  recv_buffer.count > 0
==>
var
  flit : seq_t;
begin
  pop(recv_buffer, flit);
  if !isundefined(recv_expect) then
    assert flit = recv_expect "flit leaves out of order";
  end;
  recv_expect := (flit + 1) % SEQUENCES;
  if recv_enable then
    assert credit_wire < WIRE "wire model overrun";
    credit_wire := credit_wire + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no credit leak on an idle present link"
  (send_enable & recv_enable & flit_wire.count = 0 & recv_buffer.count = 0 & credit_wire = 0)
  -> send_credits = CAPACITY;

invariant "present link never dead"
  (send_enable & recv_enable & phase = TRAFFIC)
  -> !(send_credits = 0 & flit_wire.count = 0 & recv_buffer.count = 0 & credit_wire = 0);

cover "buffer full"                 recv_buffer.count = CAPACITY;
cover "flit and credit cross"       flit_wire.count > 0 & credit_wire > 0;
cover "sender out of credits"       send_credits = 0 & phase = TRAFFIC;
cover "edge link absent in traffic" phase = TRAFFIC & !send_enable & !recv_enable;
