-- Link protocol of the express ring, one message at a time

const
  NODES : 8;
  SPAN : 4;
  ROW_NODES : 4;
  THRESHOLD : 4;
  PACKETS : 2;
  FLITS : 2;
  RING_LIMIT : 1;
  INJECT_LIMIT : 2;
  EJECT_LIMIT : 1;
  SLOTS : 2;

  -- drain for MBIST once during the run
  DRAIN : 0;

  -- 0 compares ejected against injected flit counts, 1 reads stop_empty row by row
  DRAIN_CHECK : 0;

  -- seeded faults for the failing runs: 1 credit on arrival, 2 lock freed at the head
  BUG : 0;

type
  node_t : 0..NODES-1;
  row_t : 0..(NODES/ROW_NODES)-1;
  vc_t : 0..1;
  input_t : enum {LOCAL_IN, EXPRESS_IN, INJECT_IN};
  output_t : enum {LOCAL_OUT, EXPRESS_OUT, EJECT_OUT};
  packet_t : 1..PACKETS;
  seq_t : 0..FLITS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  total_t : 0..PACKETS*FLITS;

  flit_t : record
    packet : packet_t;
    seq : seq_t;
    tail : boolean;
    vc : vc_t;
    route : output_t;
  end;

  fifo_t : record
    count : count_t;
    entry : array [slot_t] of flit_t;
  end;

  channel_t : record
    port : input_t;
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

  stop_t : record
    buffer : array [input_t] of array [vc_t] of fifo_t;
    route : array [input_t] of array [vc_t] of output_t;
    lock : array [output_t] of array [vc_t] of channel_t;
    outstanding : array [output_t] of array [vc_t] of count_t;
  end;

  tile_t : record
    packet : packet_t;
    next : seq_t;
    vc : vc_t;
    outstanding : array [vc_t] of count_t;
    held : array [vc_t] of count_t;
  end;

  packet_info_t : record
    source : node_t;
    dest : node_t;
    delivered : 0..FLITS;
  end;

  phase_t : enum {RUNNING, DRAINING, STOPPED, RESUMED};
  mbist_t : enum {MBIST_IDLE, MBIST_RUNNING, MBIST_DONE};

var
  stop : array [node_t] of stop_t;
  tile : array [node_t] of tile_t;
  packet : array [packet_t] of packet_info_t;
  next_packet : 1..PACKETS+1;

  -- checker state, not hardware
  arriving : array [node_t] of array [input_t] of array [vc_t] of open_t;
  ejecting : array [node_t] of array [vc_t] of open_t;
  departing : array [node_t] of array [input_t] of array [vc_t] of hop_t;

  -- software and MBIST
  ring_enable : boolean;
  inject_enable : boolean;
  phase : phase_t;
  mbist : array [row_t] of mbist_t;
  inject_count : array [row_t] of total_t;
  eject_count : array [row_t] of total_t;
  read_step : 0..3;
  ejected_sum : total_t;
  injected_sum : total_t;

-- route compute

function distance(node : node_t; dest : node_t) : node_t;
begin
  return (dest + NODES - node) % NODES;
end;

function route_of(node : node_t; port : input_t; dest : node_t) : output_t;
var d : node_t;
begin
  d := distance(node, dest);
  if d = 0 then
    return EJECT_OUT;
  end;
  if port = EXPRESS_IN then
    if d < SPAN then return LOCAL_OUT; else return EXPRESS_OUT; end;
  end;
  if d >= THRESHOLD & d >= SPAN then
    return EXPRESS_OUT;
  end;
  return LOCAL_OUT;
end;

function crosses_dateline(node : node_t; output : output_t) : boolean;
begin
  return (output = LOCAL_OUT & node = NODES-1)
       | (output = EXPRESS_OUT & node >= NODES-SPAN);
end;

-- A self-addressed injected flit leaves on ejection channel 0.
function out_vc(node : node_t; port : input_t; vc : vc_t; output : output_t) : vc_t;
begin
  if crosses_dateline(node, output) then
    return 1;
  end;
  if port = INJECT_IN then
    return 0;
  end;
  return vc;
end;

function limit_of(output : output_t) : count_t;
begin
  if output = EJECT_OUT then return EJECT_LIMIT; end;
  return RING_LIMIT;
end;

function capacity_of(port : input_t) : count_t;
begin
  if port = INJECT_IN then return INJECT_LIMIT; end;
  return RING_LIMIT;
end;

function row_of(node : node_t) : row_t;
begin
  return node / ROW_NODES;
end;

function stop_empty(node : node_t) : boolean;
begin
  for port : input_t do
    for vc : vc_t do
      if stop[node].buffer[port][vc].count != 0 then return false; end;
    end;
  end;
  for output : output_t do
    for vc : vc_t do
      if stop[node].outstanding[output][vc] != 0 then return false; end;
    end;
  end;
  return true;
end;

function row_empty(row : row_t) : boolean;
begin
  for node : node_t do
    if row_of(node) = row & !stop_empty(node) then return false; end;
  end;
  return true;
end;

function tail_buffered(node : node_t; port : input_t; vc : vc_t) : boolean;
begin
  for slot : slot_t do
    if slot < stop[node].buffer[port][vc].count then
      if stop[node].buffer[port][vc].entry[slot].tail then return true; end;
    end;
  end;
  return false;
end;

-- credits

procedure take_credit(var count : count_t);
begin
  if count = 0 then
    error "credit arrives with no flit outstanding";
  end;
  count := count - 1;
end;

procedure return_credit(node : node_t; port : input_t; vc : vc_t);
begin
  switch port
  case LOCAL_IN:
    take_credit(stop[(node + NODES - 1) % NODES].outstanding[LOCAL_OUT][vc]);
  case EXPRESS_IN:
    take_credit(stop[(node + NODES - SPAN) % NODES].outstanding[EXPRESS_OUT][vc]);
  case INJECT_IN:
    take_credit(tile[node].outstanding[vc]);
  end;
end;

-- order on one channel

procedure check_order(var open : open_t; flit : flit_t);
begin
  if isundefined(open.packet) then
    if flit.seq != 0 then
      error "flit arrives with no packet open on its channel";
    end;
  else
    if flit.packet != open.packet then
      error "packets interleaved on one channel";
    end;
    if flit.seq != open.next then
      error "flit out of order";
    end;
  end;
  if flit.tail then
    undefine open;
  else
    open.packet := flit.packet;
    open.next := flit.seq + 1;
  end;
end;

-- arrival at a stop input

procedure arrive(node : node_t; port : input_t; incoming : flit_t);
var flit : flit_t;
var vc : vc_t;
var route : output_t;
begin
  flit := incoming;
  vc := flit.vc;

  if mbist[row_of(node)] = MBIST_RUNNING then
    error "flit arrives while MBIST runs";
  end;
  if port != INJECT_IN & vc != (node < packet[flit.packet].source ? 1 : 0) then
    error "flit on the wrong channel for the dateline";
  end;
  if stop[node].buffer[port][vc].count >= capacity_of(port) then
    error "flit arrives at a full buffer";
  end;
  check_order(arriving[node][port][vc], flit);

  if isundefined(stop[node].route[port][vc]) then
    route := route_of(node, port, packet[flit.packet].dest);
  else
    route := stop[node].route[port][vc];
  end;
  if flit.tail then
    undefine stop[node].route[port][vc];
  else
    stop[node].route[port][vc] := route;
  end;
  flit.route := route;

  stop[node].buffer[port][vc].entry[stop[node].buffer[port][vc].count] := flit;
  stop[node].buffer[port][vc].count := stop[node].buffer[port][vc].count + 1;

  if port = INJECT_IN then
    inject_count[row_of(node)] := inject_count[row_of(node)] + 1;
  end;
  if BUG = 1 & port != INJECT_IN then
    return_credit(node, port, vc);
  end;
end;

-- delivery to the tile

procedure eject(node : node_t; flit : flit_t);
begin
  if mbist[row_of(node)] = MBIST_RUNNING then
    error "flit ejected while MBIST runs";
  end;
  if node != packet[flit.packet].dest then
    error "flit ejected at the wrong node";
  end;
  if tile[node].held[flit.vc] >= EJECT_LIMIT then
    error "tile receives more flits than its credit limit";
  end;
  check_order(ejecting[node][flit.vc], flit);
  if flit.seq != packet[flit.packet].delivered then
    error "flit delivered twice or skipped";
  end;
  packet[flit.packet].delivered := packet[flit.packet].delivered + 1;
  tile[node].held[flit.vc] := tile[node].held[flit.vc] + 1;
  eject_count[row_of(node)] := eject_count[row_of(node)] + 1;
end;

-- injection by the tiles

function inject_ready(node : node_t) : boolean;
begin
  return ring_enable & inject_enable & mbist[row_of(node)] = MBIST_IDLE;
end;

procedure send_from_tile(node : node_t);
var flit : flit_t;
begin
  flit.packet := tile[node].packet;
  flit.seq := tile[node].next;
  flit.tail := tile[node].next = FLITS-1;
  flit.vc := tile[node].vc;
  tile[node].outstanding[flit.vc] := tile[node].outstanding[flit.vc] + 1;
  arrive(node, INJECT_IN, flit);
  if flit.tail then
    undefine tile[node].packet;
    undefine tile[node].next;
    undefine tile[node].vc;
  else
    tile[node].next := tile[node].next + 1;
  end;
end;

ruleset node : node_t; dest : node_t; vc : vc_t do
  rule "tile starts a packet"
    next_packet <= PACKETS & isundefined(tile[node].packet) & inject_ready(node)
    & tile[node].outstanding[vc] < INJECT_LIMIT
  ==>
  begin
    packet[next_packet].source := node;
    packet[next_packet].dest := dest;
    packet[next_packet].delivered := 0;
    tile[node].packet := next_packet;
    tile[node].next := 0;
    tile[node].vc := vc;
    next_packet := next_packet + 1;
    send_from_tile(node);
  end;
end;

-- A tile finishes a packet that it has started, whatever ready says.
ruleset node : node_t do
  rule "tile sends the next flit"
    !isundefined(tile[node].packet)
    & tile[node].outstanding[tile[node].vc] < INJECT_LIMIT
  ==>
  begin
    send_from_tile(node);
  end;
end;

ruleset node : node_t; vc : vc_t do
  rule "tile returns an ejection credit"
    tile[node].held[vc] > 0
  ==>
  begin
    tile[node].held[vc] := tile[node].held[vc] - 1;
    take_credit(stop[node].outstanding[EJECT_OUT][vc]);
  end;
end;

-- switch allocation and traversal

function output_ready(node : node_t; output : output_t) : boolean;
var next : node_t;
begin
  if output = EJECT_OUT then return true; end;
  if output = LOCAL_OUT then
    next := (node + 1) % NODES;
  else
    next := (node + SPAN) % NODES;
  end;
  return ring_enable & mbist[row_of(next)] = MBIST_IDLE;
end;

function grantable(node : node_t; port : input_t; vc : vc_t) : boolean;
var output : output_t;
var ovc : vc_t;
begin
  if stop[node].buffer[port][vc].count = 0 then return false; end;
  if port = INJECT_IN & !tail_buffered(node, port, vc) then return false; end;
  output := stop[node].buffer[port][vc].entry[0].route;
  ovc := out_vc(node, port, vc, output);
  if !isundefined(stop[node].lock[output][ovc].port) then
    if stop[node].lock[output][ovc].port != port | stop[node].lock[output][ovc].vc != vc then
      return false;
    end;
  end;
  return stop[node].outstanding[output][ovc] < limit_of(output) & output_ready(node, output);
end;

ruleset node : node_t; port : input_t; vc : vc_t do
  rule "stop forwards a flit"
    grantable(node, port, vc)
  ==>
  var flit : flit_t;
  var output : output_t;
  var ovc : vc_t;
  var release : boolean;
  begin
    flit := stop[node].buffer[port][vc].entry[0];
    output := flit.route;
    ovc := out_vc(node, port, vc, output);

    -- pop the head
    for slot : slot_t do
      if slot + 1 < stop[node].buffer[port][vc].count then
        stop[node].buffer[port][vc].entry[slot] := stop[node].buffer[port][vc].entry[slot + 1];
      end;
    end;
    stop[node].buffer[port][vc].count := stop[node].buffer[port][vc].count - 1;
    undefine stop[node].buffer[port][vc].entry[stop[node].buffer[port][vc].count];

    -- channel lock
    release := flit.tail;
    if BUG = 2 then
      release := flit.tail | flit.seq = FLITS-2;
    end;
    if release then
      undefine stop[node].lock[output][ovc];
    else
      stop[node].lock[output][ovc].port := port;
      stop[node].lock[output][ovc].vc := vc;
    end;
    if flit.tail then
      undefine departing[node][port][vc];
    else
      departing[node][port][vc].output := output;
      departing[node][port][vc].vc := ovc;
    end;

    stop[node].outstanding[output][ovc] := stop[node].outstanding[output][ovc] + 1;
    if BUG != 1 | port = INJECT_IN then
      return_credit(node, port, vc);
    end;

    flit.vc := ovc;
    undefine flit.route;
    switch output
    case LOCAL_OUT:
      arrive((node + 1) % NODES, LOCAL_IN, flit);
    case EXPRESS_OUT:
      arrive((node + SPAN) % NODES, EXPRESS_IN, flit);
    case EJECT_OUT:
      eject(node, flit);
    end;
  end;
end;

-- drain and MBIST

rule "software clears inject_enable"
  DRAIN = 1 & phase = RUNNING
==>
begin
  inject_enable := false;
  phase := DRAINING;
  read_step := 0;
end;

-- Each rule reads one row, so reads of different rows happen at different times.
ruleset row : row_t do
  rule "software reads the ejection counts of one row"
    DRAIN_CHECK = 0 & phase = DRAINING & read_step = row & isundefined(injected_sum)
  ==>
  begin
    if row = 0 then ejected_sum := 0; end;
    ejected_sum := ejected_sum + eject_count[row];
    read_step := row + 1;
  end;

  rule "software reads the injection counts of one row"
    DRAIN_CHECK = 0 & phase = DRAINING & read_step = 2 + row
  ==>
  begin
    if row = 0 then injected_sum := 0; end;
    injected_sum := injected_sum + inject_count[row];
    read_step := (row + 3) % 4;
  end;

  rule "software reads stop_empty of one row"
    DRAIN_CHECK = 1 & phase = DRAINING & read_step = row
  ==>
  begin
    if row_empty(row) then
      read_step := row + 1;
    else
      read_step := 0;
    end;
  end;
end;

rule "software compares the counts"
  DRAIN_CHECK = 0 & phase = DRAINING & read_step = 0 & !isundefined(injected_sum)
==>
begin
  if injected_sum = ejected_sum then
    ring_enable := false;
    phase := STOPPED;
    undefine read_step;
  end;
  undefine injected_sum;
  undefine ejected_sum;
end;

rule "software sees every row empty"
  DRAIN_CHECK = 1 & phase = DRAINING & read_step = NODES/ROW_NODES
==>
begin
  ring_enable := false;
  phase := STOPPED;
  undefine read_step;
end;

ruleset row : row_t do
  rule "MBIST starts"
    phase = STOPPED & !ring_enable & mbist[row] = MBIST_IDLE & row_empty(row)
  ==>
  begin
    mbist[row] := MBIST_RUNNING;
  end;

  rule "MBIST finishes"
    mbist[row] = MBIST_RUNNING
  ==>
  begin
    mbist[row] := MBIST_DONE;
  end;
end;

rule "software sets ring_enable and inject_enable"
  phase = STOPPED & forall row : row_t do mbist[row] = MBIST_DONE end
==>
begin
  for row : row_t do
    mbist[row] := MBIST_IDLE;
  end;
  ring_enable := true;
  inject_enable := true;
  phase := RESUMED;
end;

startstate
begin
  for node : node_t do
    for port : input_t do
      for vc : vc_t do
        stop[node].buffer[port][vc].count := 0;
        undefine stop[node].buffer[port][vc].entry;
        undefine stop[node].route[port][vc];
        undefine arriving[node][port][vc];
        undefine departing[node][port][vc];
      end;
    end;
    for output : output_t do
      for vc : vc_t do
        undefine stop[node].lock[output][vc];
        stop[node].outstanding[output][vc] := 0;
      end;
    end;
    undefine tile[node].packet;
    undefine tile[node].next;
    undefine tile[node].vc;
    for vc : vc_t do
      tile[node].outstanding[vc] := 0;
      tile[node].held[vc] := 0;
      undefine ejecting[node][vc];
    end;
  end;
  for p : packet_t do
    undefine packet[p];
    packet[p].delivered := 0;
  end;
  next_packet := 1;
  ring_enable := true;
  inject_enable := true;
  phase := RUNNING;
  for row : row_t do
    mbist[row] := MBIST_IDLE;
    inject_count[row] := 0;
    eject_count[row] := 0;
  end;
  undefine read_step;
  undefine ejected_sum;
  undefine injected_sum;
end;

-- ownership: one packet at a time on every output channel

invariant "output channel held by one input channel"
  forall node : node_t do forall port : input_t do forall vc : vc_t do
    isundefined(departing[node][port][vc].output)
    | (!isundefined(stop[node].lock[departing[node][port][vc].output][departing[node][port][vc].vc].port)
       & stop[node].lock[departing[node][port][vc].output][departing[node][port][vc].vc].port = port
       & stop[node].lock[departing[node][port][vc].output][departing[node][port][vc].vc].vc = vc)
  end end end;

-- credits: every outstanding count equals the flits held downstream

invariant "outstanding counts match the buffers"
  forall node : node_t do forall vc : vc_t do
    stop[node].outstanding[LOCAL_OUT][vc] = stop[(node + 1) % NODES].buffer[LOCAL_IN][vc].count
    & stop[node].outstanding[EXPRESS_OUT][vc] = stop[(node + SPAN) % NODES].buffer[EXPRESS_IN][vc].count
    & stop[node].outstanding[EJECT_OUT][vc] = tile[node].held[vc]
    & tile[node].outstanding[vc] = stop[node].buffer[INJECT_IN][vc].count
  end end;

-- deadlock: from every state all packets can still be delivered

liveness "traffic can finish"
  next_packet = PACKETS+1
  & (forall p : packet_t do packet[p].delivered = FLITS end)
  & (forall node : node_t do stop_empty(node) end)
  & phase != DRAINING & phase != STOPPED;
