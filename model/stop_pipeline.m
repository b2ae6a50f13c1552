-- Stop pipeline, one clk cycle per step, with its neighbours and tile as free senders and receivers

const
  RING_NODES : 64;
  NODE_ID : 62;
  THRESHOLD : 8;
  SPAN : 4;
  SLOTS : 2;
  INPUT_LIMIT : 2;
  OUTPUT_LIMIT : 1;
  EJECT_DEPTH : 2;
  EJECT_LIMIT : 1;
  FLITS : 2;
  LOCAL_PACKETS : 2;
  EXPRESS_PACKETS : 1;
  INJECT_PACKETS : 1;
  PACKETS : LOCAL_PACKETS + EXPRESS_PACKETS + INJECT_PACKETS;

  -- edges in a row with a flit held, all credits back and no sender able to act
  STALL_LIMIT : 4;

  -- 1 adds the liveness proof, which is slow beyond a few million states
  PROVE_LIVENESS : 0;

  -- A flit on express channel 1 cannot reach node 62 in a 64-node ring.
  EXPRESS_VC1 : 0;

  -- seeded faults for the failing runs: 1 lock freed one flit early,
  -- 2 allocator reads the route table, 3 credit returned at the buffer write
  BUG : 0;

type
  node_t : 0..RING_NODES-1;
  port_t : enum {LOCAL_IN, EXPRESS_IN, INJECT_IN};
  output_t : enum {LOCAL_OUT, EXPRESS_OUT, EJECT_OUT};
  vc_t : 0..1;
  packet_t : 1..PACKETS;
  seq_t : 0..FLITS-1;
  slot_t : 0..SLOTS-1;
  pointer_t : 0..2*SLOTS-1;
  choice_t : 0..2;
  step_t : enum {DRIVE_LOCAL, DRIVE_EXPRESS, DRIVE_INJECT, RETURN_CREDITS, EDGE};

  flit_t : record
    packet : packet_t;
    seq : seq_t;
    tail : boolean;
    vc : vc_t;
    dest : node_t;
  end;

  buffer_t : record
    data : array [slot_t] of flit_t;
    route : array [slot_t] of output_t;
    tail : array [slot_t] of boolean;
    write_pointer : pointer_t;
    read_pointer : pointer_t;
  end;

  read_t : record
    vc : vc_t;
    slot : slot_t;
    output : output_t;
    out_vc : vc_t;
  end;

  channel_t : record
    port : port_t;
    vc : vc_t;
  end;

  hop_t : record
    output : output_t;
    vc : vc_t;
  end;

  open_t : record
    packet : packet_t;
    next : seq_t;
  end;

  queue_t : record
    count : 0..EJECT_DEPTH;
    entry : array [0..EJECT_DEPTH-1] of flit_t;
  end;

  packet_info_t : record
    port : port_t;
    dest : node_t;
    delivered : 0..FLITS;
  end;

var
  step : step_t;

  -- stop
  input_register : array [port_t] of flit_t;
  buffer : array [port_t] of array [vc_t] of buffer_t;
  route_table : array [port_t] of array [vc_t] of output_t;
  last_route : array [port_t] of array [vc_t] of output_t;
  reading : array [port_t] of read_t;
  output_register : array [output_t] of flit_t;
  lock : array [output_t] of array [vc_t] of channel_t;
  outstanding : array [output_t] of array [vc_t] of 0..OUTPUT_LIMIT;
  eject_reserved : 0..EJECT_DEPTH;
  eject_outstanding : array [vc_t] of 0..EJECT_LIMIT;
  queue : queue_t;
  eject : flit_t;
  credit : array [port_t] of array [vc_t] of boolean;
  vc_pointer : array [port_t] of vc_t;
  port_pointer : array [output_t] of port_t;

  -- neighbours and tile
  lane : array [port_t] of flit_t;
  sender_open : array [port_t] of array [vc_t] of open_t;
  sender_outstanding : array [port_t] of array [vc_t] of 0..INPUT_LIMIT;
  sent_packets : array [port_t] of 0..PACKETS;
  next_packet : 1..PACKETS+1;
  credit_in : array [output_t] of array [vc_t] of boolean;
  held : array [output_t] of array [vc_t] of 0..2;

  -- checker state
  stall : 0..STALL_LIMIT;
  packet : array [packet_t] of packet_info_t;
  leaving : array [output_t] of array [vc_t] of open_t;
  departing : array [port_t] of array [vc_t] of hop_t;

-- route compute

function distance(dest : node_t) : node_t;
begin
  return (dest + RING_NODES - NODE_ID) % RING_NODES;
end;

function route_of(port : port_t; dest : node_t) : output_t;
var d : node_t;
begin
  d := distance(dest);
  if d = 0 then return EJECT_OUT; end;
  if port = EXPRESS_IN then
    if d < SPAN then return LOCAL_OUT; else return EXPRESS_OUT; end;
  end;
  if d >= THRESHOLD & d >= SPAN then return EXPRESS_OUT; end;
  return LOCAL_OUT;
end;

function out_vc(port : port_t; vc : vc_t; out : output_t) : vc_t;
begin
  if (out = LOCAL_OUT & NODE_ID = RING_NODES-1)
   | (out = EXPRESS_OUT & NODE_ID >= RING_NODES-SPAN) then
    return 1;
  end;
  if port = INJECT_IN then return 0; end;
  return vc;
end;

function dest_of(choice : choice_t) : node_t;
begin
  switch choice
  case 0: return NODE_ID;
  case 1: return (NODE_ID + 2) % RING_NODES;
  else return (NODE_ID + 9) % RING_NODES;
  end;
end;

function budget(port : port_t) : 0..PACKETS;
begin
  switch port
  case LOCAL_IN: return LOCAL_PACKETS;
  case EXPRESS_IN: return EXPRESS_PACKETS;
  else return INJECT_PACKETS;
  end;
end;

function used(port : port_t; vc : vc_t) : 0..2*SLOTS;
begin
  return (buffer[port][vc].write_pointer + 2*SLOTS - buffer[port][vc].read_pointer) % (2*SLOTS);
end;

function tail_buffered(port : port_t; vc : vc_t) : boolean;
var pointer : pointer_t;
begin
  pointer := buffer[port][vc].read_pointer;
  while pointer != buffer[port][vc].write_pointer do
    if buffer[port][vc].tail[pointer % SLOTS] then return true; end;
    pointer := (pointer + 1) % (2*SLOTS);
  end;
  return false;
end;

-- allocator request of one input channel, on the state before the edge
function request_of(port : port_t; vc : vc_t) : boolean;
var out : output_t;
var ovc : vc_t;
begin
  if used(port, vc) = 0 then return false; end;
  if port = INJECT_IN & !tail_buffered(port, vc) then return false; end;
  if BUG = 2 then
    out := last_route[port][vc];
  else
    out := buffer[port][vc].route[buffer[port][vc].read_pointer % SLOTS];
  end;
  ovc := out_vc(port, vc, out);
  if !isundefined(lock[out][ovc].port) then
    if lock[out][ovc].port != port | lock[out][ovc].vc != vc then return false; end;
  end;
  if out = EJECT_OUT then
    return eject_reserved < EJECT_DEPTH;
  end;
  return outstanding[out][ovc] < OUTPUT_LIMIT;
end;

function send_eject_possible() : boolean;
begin
  if queue.count = 0 then return false; end;
  return eject_outstanding[queue.entry[0].vc] < EJECT_LIMIT;
end;

function finished() : boolean;
begin
  return next_packet = PACKETS+1 & forall p : packet_t do packet[p].delivered = FLITS end;
end;

function route_at_head(port : port_t; vc : vc_t) : output_t;
begin
  if BUG = 2 then return last_route[port][vc]; end;
  return buffer[port][vc].route[buffer[port][vc].read_pointer % SLOTS];
end;

procedure check_order(var open : open_t; flit : flit_t);
begin
  if isundefined(open.packet) then
    if flit.seq != 0 then error "flit leaves with no packet open on its channel"; end;
  else
    if flit.packet != open.packet then error "packets interleaved on one output channel"; end;
    if flit.seq != open.next then error "flit leaves out of order"; end;
  end;
  if flit.tail then
    undefine open;
  else
    open.packet := flit.packet;
    open.next := flit.seq + 1;
  end;
end;

procedure deliver(out : output_t; flit : flit_t);
begin
  if out != route_of(packet[flit.packet].port, packet[flit.packet].dest) then
    error "flit leaves on the wrong output";
  end;
  if flit.tail != (flit.seq = FLITS-1) | flit.dest != packet[flit.packet].dest then
    error "flit changed on its way through the stop";
  end;
  if flit.seq != packet[flit.packet].delivered then
    error "flit delivered twice or skipped";
  end;
  check_order(leaving[out][flit.vc], flit);
  packet[flit.packet].delivered := packet[flit.packet].delivered + 1;
end;

function next_port(port : port_t) : port_t;
begin
  switch port
  case LOCAL_IN: return EXPRESS_IN;
  case EXPRESS_IN: return INJECT_IN;
  else return LOCAL_IN;
  end;
end;

-- neighbours drive the input lanes

function lane_step(port : port_t) : step_t;
begin
  switch port
  case LOCAL_IN: return DRIVE_LOCAL;
  case EXPRESS_IN: return DRIVE_EXPRESS;
  else return DRIVE_INJECT;
  end;
end;

procedure next_step(port : port_t);
begin
  switch port
  case LOCAL_IN: step := DRIVE_EXPRESS;
  case EXPRESS_IN: step := DRIVE_INJECT;
  else step := RETURN_CREDITS;
  end;
end;

-- A sender may reuse a credit in the cycle in which its pulse arrives.
function may_send(port : port_t; vc : vc_t) : boolean;
begin
  return sender_outstanding[port][vc] - (credit[port][vc] ? 1 : 0) < INPUT_LIMIT
       & (port != EXPRESS_IN | vc = 0 | EXPRESS_VC1 = 1);
end;

ruleset port : port_t do
  rule "sender idles"
    step = lane_step(port)
  ==>
  begin
    next_step(port);
  end;
end;

ruleset port : port_t; vc : vc_t do
  rule "sender drives the next flit of its packet"
    step = lane_step(port) & !isundefined(sender_open[port][vc].packet) & may_send(port, vc)
  ==>
  begin
    lane[port].packet := sender_open[port][vc].packet;
    lane[port].seq := sender_open[port][vc].next;
    lane[port].tail := sender_open[port][vc].next = FLITS-1;
    lane[port].vc := vc;
    lane[port].dest := packet[sender_open[port][vc].packet].dest;
    if lane[port].tail then
      undefine sender_open[port][vc];
    else
      sender_open[port][vc].next := sender_open[port][vc].next + 1;
    end;
    next_step(port);
  end;
end;

ruleset port : port_t; vc : vc_t; choice : choice_t do
  rule "sender starts a packet"
    step = lane_step(port) & isundefined(sender_open[port][vc].packet) & may_send(port, vc)
    & sent_packets[port] < budget(port)
  ==>
  begin
    packet[next_packet].port := port;
    packet[next_packet].dest := dest_of(choice);
    packet[next_packet].delivered := 0;
    lane[port].packet := next_packet;
    lane[port].seq := 0;
    lane[port].tail := FLITS = 1;
    lane[port].vc := vc;
    lane[port].dest := dest_of(choice);
    if FLITS > 1 then
      sender_open[port][vc].packet := next_packet;
      sender_open[port][vc].next := 1;
    end;
    sent_packets[port] := sent_packets[port] + 1;
    next_packet := next_packet + 1;
    next_step(port);
  end;
end;

-- neighbours and tile return credits, each within its own time

ruleset local0 : boolean; local1 : boolean; express0 : boolean; express1 : boolean;
        eject0 : boolean; eject1 : boolean do
  rule "receivers return credits"
    step = RETURN_CREDITS
    & (!local0 | held[LOCAL_OUT][0] > 0) & (!local1 | held[LOCAL_OUT][1] > 0)
    & (!express0 | held[EXPRESS_OUT][0] > 0) & (!express1 | held[EXPRESS_OUT][1] > 0)
    & (!eject0 | held[EJECT_OUT][0] > 0) & (!eject1 | held[EJECT_OUT][1] > 0)
  ==>
  begin
    credit_in[LOCAL_OUT][0] := local0;
    credit_in[LOCAL_OUT][1] := local1;
    credit_in[EXPRESS_OUT][0] := express0;
    credit_in[EXPRESS_OUT][1] := express1;
    credit_in[EJECT_OUT][0] := eject0;
    credit_in[EJECT_OUT][1] := eject1;
    step := EDGE;
  end;
end;

-- one clock edge

rule "clock edge"
  step = EDGE
==>
var grant : array [port_t] of boolean;
var grant_vc : array [port_t] of vc_t;
var grant_output : array [port_t] of output_t;
var want : array [port_t] of boolean;
var want_vc : array [port_t] of vc_t;
var old_reading : array [port_t] of read_t;
var old_output : array [output_t] of flit_t;
var old_credit : array [port_t] of array [vc_t] of boolean;
var old_input : array [port_t] of flit_t;
var send_eject : boolean;
var candidate : port_t;
var found : boolean;
var flit : flit_t;
var target : output_t;
var ovc : vc_t;
var vc : vc_t;
var slot : slot_t;
var route : output_t;
var release : boolean;
var moved : boolean;
var could_act : boolean;
begin
  -- progress: something moves, or a sender or receiver could have acted
  moved := send_eject_possible() | !isundefined(eject.packet);
  could_act := false;
  for port : port_t do
    moved := moved | !isundefined(lane[port].packet) | !isundefined(input_register[port].packet)
           | !isundefined(reading[port].vc);
    for v : vc_t do
      could_act := could_act
        | (may_send(port, v) & (!isundefined(sender_open[port][v].packet)
                                | sent_packets[port] < budget(port)));
    end;
  end;
  for out : output_t do
    moved := moved | !isundefined(output_register[out].packet);
    for v : vc_t do
      moved := moved | credit_in[out][v];
      could_act := could_act | held[out][v] > 0;
    end;
  end;

  old_reading := reading;
  old_output := output_register;
  old_credit := credit;
  old_input := input_register;

  -- allocator, input stage: one channel of each buffer
  for port : port_t do
    want[port] := false;
    undefine want_vc[port];
    for offset : 1..2 do
      vc := (vc_pointer[port] + offset) % 2;
      if !want[port] & request_of(port, vc) then
        want[port] := true;
        want_vc[port] := vc;
      end;
    end;
  end;

  -- allocator, output stage: round robin over the inputs
  for port : port_t do
    grant[port] := false;
  end;
  for out : output_t do
    found := false;
    candidate := port_pointer[out];
    for offset : 1..3 do
      candidate := next_port(candidate);
      if !found & want[candidate] then
        if route_at_head(candidate, want_vc[candidate]) = out then
          found := true;
          grant[candidate] := true;
          grant_vc[candidate] := want_vc[candidate];
          grant_output[candidate] := out;
          port_pointer[out] := candidate;
        end;
      end;
    end;
  end;

  -- tile register takes the head of the ejection queue
  send_eject := false;
  if queue.count > 0 then
    send_eject := eject_outstanding[queue.entry[0].vc] < EJECT_LIMIT;
  end;

  -- receivers take last cycle's outputs
  for out : output_t do
    if !isundefined(old_output[out].packet) & out != EJECT_OUT then
      held[out][old_output[out].vc] := held[out][old_output[out].vc] + 1;
    end;
  end;
  if !isundefined(eject.packet) then
    held[EJECT_OUT][eject.vc] := held[EJECT_OUT][eject.vc] + 1;
  end;

  -- credits from the receivers
  for v : vc_t do
    for out : output_t do
      if out != EJECT_OUT & credit_in[out][v] then
        outstanding[out][v] := outstanding[out][v] - 1;
        held[out][v] := held[out][v] - 1;
      end;
    end;
    if credit_in[EJECT_OUT][v] then
      eject_outstanding[v] := eject_outstanding[v] - 1;
      held[EJECT_OUT][v] := held[EJECT_OUT][v] - 1;
    end;
  end;
  undefine credit_in;

  -- ejection queue and tile register
  undefine eject;
  if send_eject then
    eject := queue.entry[0];
    eject_outstanding[eject.vc] := eject_outstanding[eject.vc] + 1;
    eject_reserved := eject_reserved - 1;
    for index : 0..EJECT_DEPTH-2 do
      queue.entry[index] := queue.entry[index + 1];
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
    check_order(leaving[EJECT_OUT][eject.vc], eject);
    if eject.dest != NODE_ID then error "flit ejected at the wrong node"; end;
    if eject.seq != packet[eject.packet].delivered then error "flit delivered twice or skipped"; end;
    packet[eject.packet].delivered := packet[eject.packet].delivered + 1;
  end;
  if !isundefined(old_output[EJECT_OUT].packet) then
    if queue.count >= EJECT_DEPTH then error "flit enters a full ejection queue"; end;
    queue.entry[queue.count] := old_output[EJECT_OUT];
    queue.count := queue.count + 1;
  end;

  -- macro read, crossbar and output registers; credit return after the read
  undefine output_register;
  for port : port_t do
    for v : vc_t do
      credit[port][v] := false;
    end;
  end;
  for port : port_t do
    if !isundefined(old_reading[port].vc) then
      flit := buffer[port][old_reading[port].vc].data[old_reading[port].slot];
      undefine buffer[port][old_reading[port].vc].data[old_reading[port].slot];
      target := old_reading[port].output;
      if !isundefined(output_register[target].packet) then error "two flits in one output register"; end;
      flit.vc := old_reading[port].out_vc;
      output_register[target] := flit;
      if target != EJECT_OUT then
        if flit.vc != out_vc(packet[flit.packet].port, old_reading[port].vc, target) then
          error "flit leaves on the wrong channel";
        end;
        deliver(target, flit);
      elsif target != route_of(packet[flit.packet].port, packet[flit.packet].dest) then
        error "flit leaves on the wrong output";
      end;
      if BUG != 3 then
        credit[port][old_reading[port].vc] := true;
      end;
    end;
  end;

  -- grants: read address into the macro, locks and credit counts
  undefine reading;
  for port : port_t do
    if grant[port] then
      vc := grant_vc[port];
      target := grant_output[port];
      ovc := out_vc(port, vc, target);
      slot := buffer[port][vc].read_pointer % SLOTS;
      reading[port].vc := vc;
      reading[port].slot := slot;
      reading[port].output := target;
      reading[port].out_vc := ovc;
      release := buffer[port][vc].tail[slot];
      if BUG = 1 then
        release := release | buffer[port][vc].data[slot].seq = FLITS-2;
      end;
      if release then
        undefine lock[target][ovc];
      else
        lock[target][ovc].port := port;
        lock[target][ovc].vc := vc;
      end;
      if buffer[port][vc].tail[slot] then
        undefine departing[port][vc];
      else
        departing[port][vc].output := target;
        departing[port][vc].vc := ovc;
      end;
      undefine buffer[port][vc].route[slot];
      undefine buffer[port][vc].tail[slot];
      buffer[port][vc].read_pointer := (buffer[port][vc].read_pointer + 1) % (2*SLOTS);
      if target = EJECT_OUT then
        eject_reserved := eject_reserved + 1;
      else
        outstanding[target][ovc] := outstanding[target][ovc] + 1;
      end;
      vc_pointer[port] := vc;
    end;
  end;

  -- route compute and buffer write
  for port : port_t do
    if !isundefined(old_input[port].packet) then
      flit := old_input[port];
      vc := flit.vc;
      if used(port, vc) >= SLOTS then error "flit written to a full buffer"; end;
      slot := buffer[port][vc].write_pointer % SLOTS;
      if grant[port] & grant_vc[port] = vc & reading[port].slot = slot then
        error "read and write meet on one address";
      end;
      if isundefined(route_table[port][vc]) then
        route := route_of(port, flit.dest);
      else
        route := route_table[port][vc];
      end;
      if flit.tail then
        undefine route_table[port][vc];
      else
        route_table[port][vc] := route;
      end;
      last_route[port][vc] := route;
      buffer[port][vc].data[slot] := flit;
      buffer[port][vc].route[slot] := route;
      buffer[port][vc].tail[slot] := flit.tail;
      buffer[port][vc].write_pointer := (buffer[port][vc].write_pointer + 1) % (2*SLOTS);
      if BUG = 3 then
        credit[port][vc] := true;
      end;
    end;
  end;

  -- input registers and the senders' counts
  for port : port_t do
    for v : vc_t do
      if old_credit[port][v] then
        sender_outstanding[port][v] := sender_outstanding[port][v] - 1;
      end;
    end;
    input_register[port] := lane[port];
    if !isundefined(lane[port].packet) then
      sender_outstanding[port][lane[port].vc] := sender_outstanding[port][lane[port].vc] + 1;
    end;
  end;
  undefine lane;

  for port : port_t do
    moved := moved | grant[port];
  end;
  if moved | could_act | finished() then
    stall := 0;
  else
    if stall + 1 >= STALL_LIMIT then
      error "stop holds flits and makes no progress";
    end;
    stall := stall + 1;
  end;

  step := DRIVE_LOCAL;
end;

startstate
begin
  step := DRIVE_LOCAL;
  undefine input_register;
  undefine lane;
  undefine reading;
  undefine output_register;
  undefine lock;
  undefine eject;
  undefine credit_in;
  undefine packet;
  undefine leaving;
  undefine departing;
  undefine sender_open;
  for port : port_t do
    for vc : vc_t do
      undefine buffer[port][vc].data;
      undefine buffer[port][vc].route;
      undefine buffer[port][vc].tail;
      buffer[port][vc].write_pointer := 0;
      buffer[port][vc].read_pointer := 0;
      undefine route_table[port][vc];
      undefine last_route[port][vc];
      credit[port][vc] := false;
      sender_outstanding[port][vc] := 0;
    end;
    vc_pointer[port] := 1;
    sent_packets[port] := 0;
  end;
  for out : output_t do
    port_pointer[out] := INJECT_IN;
    for vc : vc_t do
      held[out][vc] := 0;
    end;
  end;
  for vc : vc_t do
    for out : output_t do
      outstanding[out][vc] := 0;
    end;
    eject_outstanding[vc] := 0;
  end;
  eject_reserved := 0;
  queue.count := 0;
  undefine queue.entry;
  next_packet := 1;
  stall := 0;
  for p : packet_t do
    packet[p].delivered := 0;
  end;
end;

-- ownership

invariant "output channel held by one input channel"
  forall port : port_t do forall vc : vc_t do
    isundefined(departing[port][vc].output)
    | (!isundefined(lock[departing[port][vc].output][departing[port][vc].vc].port)
       & lock[departing[port][vc].output][departing[port][vc].vc].port = port
       & lock[departing[port][vc].output][departing[port][vc].vc].vc = vc)
  end end;

-- credits: a sender's count covers exactly the flits that the stop still owes it

invariant "input credits match the stop's contents"
  forall port : port_t do forall vc : vc_t do
    sender_outstanding[port][vc]
    = (!isundefined(input_register[port].packet) & input_register[port].vc = vc ? 1 : 0)
    + used(port, vc)
    + (!isundefined(reading[port].vc) & reading[port].vc = vc ? 1 : 0)
    + (credit[port][vc] ? 1 : 0)
  end end;

invariant "output credits match the flits in flight"
  forall out : output_t do forall vc : vc_t do
    out = EJECT_OUT
    | outstanding[out][vc]
      = (!isundefined(reading[LOCAL_IN].vc) & reading[LOCAL_IN].output = out & reading[LOCAL_IN].out_vc = vc ? 1 : 0)
      + (!isundefined(reading[EXPRESS_IN].vc) & reading[EXPRESS_IN].output = out & reading[EXPRESS_IN].out_vc = vc ? 1 : 0)
      + (!isundefined(reading[INJECT_IN].vc) & reading[INJECT_IN].output = out & reading[INJECT_IN].out_vc = vc ? 1 : 0)
      + (!isundefined(output_register[out].packet) & output_register[out].vc = vc ? 1 : 0)
      + held[out][vc]
  end end;

-- deadlock: from every state all packets can still be delivered

liveness "traffic can finish"
  PROVE_LIVENESS = 0 | finished();
