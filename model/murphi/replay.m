-- ===========================================================================
-- replay.m : flit Ack/Nak replay protocol model
-- ===========================================================================

const
  SEQ_VALUES   : 3;       -- numbers 1..SEQ_VALUES, 0 reserved
  WINDOW       : 1;       -- ring distances 1..WINDOW are duplicates
  TX_LIMIT     : 2;       -- unacknowledged payload flits at the transmitter
  EXACT_WINDOW : false;   -- check that Ack and Nak decisions see the true age
  PAYLOADS     : 7;
  LINK_DEPTH   : 3;
  RETURN_DEPTH : 2;
  SILENT_LOSS  : false;   -- a lost flit reaches the receiver as nothing
  IMPLICIT_OK  : true;    -- payload flits may carry an Ack/Nak (implicit number)

  -- Fault switch for the broken runs: 0 none, 1 accept a duplicate,
  -- 2 no Nak for a duplicate while NAK_SCHEDULED, 3 implicit number at replay start
  FAULT        : 0;

type
  seq_t    : 0..SEQ_VALUES;
  number_t : 1..SEQ_VALUES;
  data_t   : 0..PAYLOADS - 1;
  count_t  : 0..PAYLOADS;
  window_t : 0..TX_LIMIT;
  link_t   : 0..LINK_DEPTH;
  return_t : 0..RETURN_DEPTH;

  -- IDLE and NOP take the same path in the receiver, so one kind stands for both
  kind_t : enum { NOP_FLIT, PAYLOAD_FLIT };

  flit_t : record
    kind     : kind_t;
    pfp      : boolean;
    implicit : boolean;
    data     : data_t;
  end;

  acknak_t : record
    nak      : boolean;
    expected : number_t;
  end;

var
  -- transmitter
  txAcked        : count_t;
  txOutstanding  : window_t;
  txPosition     : window_t;
  txExplicitNext : boolean;
  txPriorPayload : boolean;

  -- forward link
  link      : array [1..LINK_DEPTH] of flit_t;
  linkCount : link_t;

  -- return path
  back      : array [1..RETURN_DEPTH] of acknak_t;
  backCount : return_t;

  -- receiver
  rxExpected     : number_t;
  rxLast         : seq_t;
  rxNakScheduled : boolean;
  rxBad          : 0..2;
  rxDelivered    : count_t;

-- ---------------------------------------------------------------------------
-- Ring arithmetic
-- ---------------------------------------------------------------------------

function NextNumber(value : seq_t) : number_t;
begin
  return value % SEQ_VALUES + 1;
end;

function NumberOf(data : data_t) : number_t;
begin
  return data % SEQ_VALUES + 1;
end;

-- (later - earlier) mod SEQ_VALUES on the ring 1..SEQ_VALUES
function Distance(later : number_t; earlier : number_t) : 0..SEQ_VALUES - 1;
begin
  return (later + SEQ_VALUES - earlier) % SEQ_VALUES;
end;

-- ---------------------------------------------------------------------------
-- Channels
-- ---------------------------------------------------------------------------

procedure LinkPush(flit : flit_t);
begin
  linkCount := linkCount + 1;
  link[linkCount] := flit;
end;

procedure LinkPop();
begin
  for i := 1 to LINK_DEPTH - 1 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH];
  linkCount := linkCount - 1;
end;

-- A message that finds the return path full is lost.
procedure SendAckNak(nak : boolean);
begin
  if backCount < RETURN_DEPTH then
    backCount := backCount + 1;
    back[backCount].nak := nak;
    back[backCount].expected := rxExpected;
  end;
end;

procedure BackPop();
begin
  for i := 1 to RETURN_DEPTH - 1 do
    back[i] := back[i + 1];
  end;
  undefine back[RETURN_DEPTH];
  backCount := backCount - 1;
end;

-- ---------------------------------------------------------------------------
-- Receiver
-- ---------------------------------------------------------------------------

procedure Accept(flit : flit_t; number : number_t);
begin
  assert number = NumberOf(flit.data) "flit accepted under a wrong number";
  assert flit.data = rxDelivered "payload delivered twice or out of order";
  rxDelivered := rxDelivered + 1;
  rxExpected := NextNumber(rxExpected);
  rxLast := number;
  rxNakScheduled := false;
  rxBad := 0;
  SendAckNak(false);
end;

procedure ReceiveFailed();
begin
  if !rxNakScheduled & rxBad < 2 then
    rxBad := rxBad + 1;
  end;
end;

procedure ReceiveGood(flit : flit_t);
var
  number   : number_t;
  distance : 0..SEQ_VALUES - 1;
begin
  -- NAK_SCHEDULED
  if rxNakScheduled then
    if flit.kind = PAYLOAD_FLIT & !flit.implicit then
      number := NumberOf(flit.data);
      distance := Distance(rxExpected, number);
      if distance = 0 then
        Accept(flit, number);
      elsif distance <= WINDOW & FAULT != 2 then
        SendAckNak(true);
      end;
    end;
    return;
  end;

  -- pending bad flits
  if rxBad > 0 then
    if rxBad >= 2 | flit.pfp then
      SendAckNak(true);
      rxNakScheduled := true;
      rxBad := 0;
      return;
    end;
    rxBad := 0;
  end;

  -- NORMAL
  if flit.kind = NOP_FLIT then
    return;
  end;
  if flit.implicit then
    number := NextNumber(rxLast);
  else
    number := NumberOf(flit.data);
  end;
  distance := Distance(rxExpected, number);
  if distance = 0 | (FAULT = 1 & distance <= WINDOW) then
    Accept(flit, number);
  elsif distance <= WINDOW then
    assert !EXACT_WINDOW | flit.data < rxDelivered "new flit taken for a duplicate";
    rxLast := number;
    SendAckNak(false);
  else
    assert !EXACT_WINDOW | flit.data > rxDelivered "old flit taken for a new one";
    SendAckNak(true);
    rxNakScheduled := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Transmitter
-- ---------------------------------------------------------------------------

procedure Retire(expected : number_t);
var
  retired : 0..SEQ_VALUES - 1;
begin
  retired := Distance(expected, txAcked % SEQ_VALUES + 1);
  assert retired <= txOutstanding "Ack/Nak of a flit that was never sent";
  txAcked := txAcked + retired;
  txOutstanding := txOutstanding - retired;

  -- the next flit no longer follows the last one sent
  if txPosition < retired then
    txPosition := 0;
    txExplicitNext := true;
  else
    txPosition := txPosition - retired;
  end;
end;

procedure Transmit(implicit : boolean);
var
  flit : flit_t;
begin
  flit.kind := PAYLOAD_FLIT;
  flit.pfp := txPriorPayload;
  flit.implicit := implicit;
  flit.data := txAcked + txPosition;
  LinkPush(flit);
  if txPosition = txOutstanding then
    txOutstanding := txOutstanding + 1;
  end;
  txPosition := txPosition + 1;
  txExplicitNext := false;
  txPriorPayload := true;
end;

function CanTransmit() : boolean;
begin
  return linkCount < LINK_DEPTH
       & (txPosition < txOutstanding
          | (txOutstanding < TX_LIMIT & txAcked + txOutstanding < PAYLOADS));
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

rule "send payload explicit"
  CanTransmit()
==>
begin
  Transmit(false);
end;

rule "send payload implicit"
  IMPLICIT_OK & CanTransmit() & (!txExplicitNext | FAULT = 3)
==>
begin
  Transmit(true);
end;

rule "send idle or nop"
  linkCount < LINK_DEPTH
==>
var
  flit : flit_t;
begin
  undefine flit;
  flit.kind := NOP_FLIT;
  flit.pfp := txPriorPayload;
  LinkPush(flit);
  txPriorPayload := false;
end;

rule "replay timer"
  txOutstanding > 0
==>
begin
  txPosition := 0;
  txExplicitNext := true;
end;

rule "link delivers flit"
  linkCount > 0
==>
var
  flit : flit_t;
begin
  flit := link[1];
  LinkPop();
  ReceiveGood(flit);
end;

rule "link corrupts flit"
  linkCount > 0
==>
begin
  LinkPop();
  ReceiveFailed();
end;

rule "link loses flit"
  SILENT_LOSS & linkCount > 0
==>
begin
  LinkPop();
end;

rule "return path delivers"
  backCount > 0
==>
var
  message : acknak_t;
begin
  message := back[1];
  BackPop();
  Retire(message.expected);
  if message.nak then
    txPosition := 0;
    txExplicitNext := true;
  end;
end;

rule "return path loses"
  backCount > 0
==>
begin
  BackPop();
end;

startstate
begin
  txAcked := 0;
  txOutstanding := 0;
  txPosition := 0;
  txExplicitNext := false;
  txPriorPayload := false;
  undefine link;
  linkCount := 0;
  undefine back;
  backCount := 0;
  rxExpected := 1;
  rxLast := 0;
  rxNakScheduled := false;
  rxBad := 0;
  rxDelivered := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "acknowledged only what was delivered"
  txAcked <= rxDelivered;

invariant "receiver never ahead of the transmitter"
  rxDelivered <= txAcked + txOutstanding;

liveness "every payload acknowledged"
  txAcked = PAYLOADS;

cover "number space wrapped"
  rxDelivered >= SEQ_VALUES & rxExpected = 1;

cover "Nak scheduled"
  rxNakScheduled;

cover "Nak scheduled with a full replay window"
  rxNakScheduled & txOutstanding = TX_LIMIT;
