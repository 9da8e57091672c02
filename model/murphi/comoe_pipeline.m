-- Comoe-D2D slice pipeline model

const
  WAYS : 2;  -- also spelt out in the choices of a cycle
  HAZARD_SIZE : 3;
  ESCAPE_POOL : 1;
  RX_ENTRIES : 1;  -- one entry per snoop channel, which rxRank relies on
  PENDING_SIZE : 4;
  SNOOPS : HAZARD_SIZE + 2 * RX_ENTRIES + 3;

  -- Fixes, each set false to show the fault that it closes.
  RESERVED_ADMISSION : true;
  WAY_AT_WALK : true;
  PENDING_CREDITS : true;
  RETIRE_COMPARE : true;

  -- An entry is ready only after the entry that it follows has left.
  FOLLOW_LINE : true;

  -- A snoop that finds an earlier snoop of its line and vc in the queue
  -- queues behind it, even with no way to wait for.
  QUEUE_BEHIND : true;

  -- The same-line compare in L1 also covers the snoop being written into the
  -- queue in L2, as the retire compare does.
  BEHIND_COMPARES_L2 : true;

  -- The same-line compare in L1 still matches an entry that leaves in the
  -- same cycle. That entry's flit takes a later egress slot than the snoop.
  COMPARE_SEES_LEAVE : true;

  -- The same-line compare and the link look only at snoops of the same vc.
  -- Set false for the rule of one order across both vcs.
  SAME_VC_LINK : true;

  -- Same-line snoops are held to the order of their lookups, where a snoop
  -- held in the RX buffer is looked up when it is read out. Set false to hold
  -- them to the order in which they reach steering.
  ORDER_AT_LOOKUP : true;

  -- Set true to let the adaptive snoop channel lose its mesh egress credits
  -- for good at any time. Escape snoops must still drain.
  ADAPTIVE_STALL : false;

  -- Set false to skip the liveness property, which takes most of the time.
  CHECK_DRAIN : true;

  -- Answers for the other sets of the slice, which only delay pending
  -- allocations.
  OTHER_SETS : true;

type
  Way : 0 .. WAYS - 1;
  Vc : 0 .. 1;
  HazardSlot : 0 .. HAZARD_SIZE - 1;
  HazardCount : 0 .. HAZARD_SIZE;
  PoolCount : 0 .. HAZARD_SIZE;
  RxCount : 0 .. RX_ENTRIES;
  PendingCount : 0 .. PENDING_SIZE;
  Rank : 0 .. SNOOPS - 1;
  SnoopCount : 0 .. SNOOPS;

  -- RELEASED is a snoop on its way from the hazard queue to its egress slot.
  FlitKind : enum { NO_FLIT, SNOOP, ANSWER, OTHER_ANSWER, RELEASED };
  GrantKind : enum { NO_GRANT, READ, RELEASE };

  -- choices of one cycle, each vc and way spelt out to keep the rules few
  Arrival : enum { NO_ARRIVAL, SNOOP_ADAPTIVE, SNOOP_ESCAPE, ANSWER_WAY0,
                   ANSWER_WAY1, OTHER_LOOKUP };
  EgressGrant : enum { NO_EGRESS, READ_ADAPTIVE, READ_ESCAPE, RELEASE_ADAPTIVE,
                       RELEASE_ESCAPE };
  TxGrant : enum { NO_TX_GRANT, GRANT_ADAPTIVE, GRANT_ESCAPE };
  Ingress : enum { NO_INGRESS, INGRESS_ADAPTIVE, INGRESS_ESCAPE };

  -- One RX-bus word, as it passes the slice input register, L1 and L2. The
  -- after list and the rank are a checker's record, not hardware: the
  -- answers that a snoop must follow, and how many older snoops of its line
  -- and vc are still in the slice.
  Word : record
    flit : FlitKind;
    vc : Vc;
    way : Way;
    buffered : boolean;
    grant : GrantKind;
    grantVc : Vc;
    wait : array [Way] of boolean;
    behind : boolean;
    follows : boolean;
    leader : HazardSlot;
    after : array [Way] of boolean;
    rank : Rank;
  end;

  -- The queue is kept in arrival order, so a leader's slot moves down when
  -- an older entry leaves. readyOrder is the entry's place in the ready FIFO
  -- of its vc.
  HazardEntry : record
    vc : Vc;
    wait : array [Way] of boolean;
    follows : boolean;
    leader : HazardSlot;
    after : array [Way] of boolean;
    rank : Rank;
    notified : boolean;
    readyOrder : HazardSlot;
  end;

  TxRequest : record
    present : boolean;
    written : boolean;
    reserved : boolean;
    way : Way;
    noticed : boolean;
  end;

var
  -- PHY end
  pool : array [Vc] of PoolCount;
  rxHeld : array [Vc] of RxCount;
  hqReady : array [Vc] of HazardCount;
  txNotice : array [Vc] of 0 .. 1;
  pendingCredit : PendingCount;
  txGrantValid : boolean;
  txGrantChannel : Vc;
  adaptiveStalled : boolean;

  -- control nets, slice to PHY end
  refundNet : array [Vc] of boolean;
  readyNet : array [Vc] of boolean;
  noticeNet : array [Vc] of boolean;
  pendingRefundNet : boolean;

  -- slice
  wordIn : Word;
  wordL1 : Word;
  wordL2 : Word;
  rxReal : array [Vc] of RxCount;
  rxRank : array [Vc] of Rank;
  valid : array [Way] of boolean;
  reserved : array [Way] of boolean;
  answered : array [Way] of boolean;
  pending : PendingCount;
  hazard : array [HazardSlot] of HazardEntry;
  hazardCount : HazardCount;
  txChannel : array [Vc] of TxRequest;
  heldOldest : Vc;

  snoopsInSlice : array [Vc] of SnoopCount;

function PoolSize(vc : Vc) : PoolCount;
begin
  return vc = 1 ? ESCAPE_POOL : HAZARD_SIZE - ESCAPE_POOL;
end;

function EmptyWord() : Word;
var
  word : Word;
begin
  undefine word;
  word.flit := NO_FLIT;
  word.buffered := false;
  word.grant := NO_GRANT;
  return word;
end;

function EmptyRequest() : TxRequest;
var
  request : TxRequest;
begin
  undefine request;
  request.present := false;
  return request;
end;

function Held(channel : Vc) : boolean;
begin
  return txChannel[channel].present & !txChannel[channel].written;
end;

function HazardReady(slot : HazardSlot) : boolean;
begin
  return slot < hazardCount
       & forall w : Way do !hazard[slot].wait[w] end
       & !hazard[slot].follows;
end;

function NotifiedCount(vc : Vc) : HazardCount;
var
  count : HazardCount;
begin
  count := 0;
  for i : HazardSlot do
    if i < hazardCount then
      if hazard[i].vc = vc & hazard[i].notified then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- An entry follows another only within its vc.
function SameChain(first : Vc; second : Vc) : boolean;
begin
  return !SAME_VC_LINK | first = second;
end;

startstate
begin
  for vc : Vc do
    pool[vc] := PoolSize(vc);
    rxHeld[vc] := 0;
    hqReady[vc] := 0;
    txNotice[vc] := 0;
    refundNet[vc] := false;
    readyNet[vc] := false;
    noticeNet[vc] := false;
    rxReal[vc] := 0;
    undefine rxRank[vc];
    txChannel[vc] := EmptyRequest();
    snoopsInSlice[vc] := 0;
  end;
  pendingCredit := PENDING_SIZE;
  txGrantValid := false;
  undefine txGrantChannel;
  undefine heldOldest;
  pendingRefundNet := false;
  adaptiveStalled := false;

  wordIn := EmptyWord();
  wordL1 := EmptyWord();
  wordL2 := EmptyWord();
  for w : Way do
    valid[w] := false;
    reserved[w] := false;
    answered[w] := false;
  end;
  pending := 0;
  undefine hazard;
  hazardCount := 0;
end;

-- take a leaving snoop out of every rank behind it on its vc
procedure Depart(vc : Vc; rank : Rank; var word1 : Word; var word2 : Word);
begin
  if (word1.flit = SNOOP | word1.flit = RELEASED) & !isundefined(word1.rank) then
    if word1.vc = vc & word1.rank > rank then
      word1.rank := word1.rank - 1;
    end;
  end;
  if (word2.flit = SNOOP | word2.flit = RELEASED) & !isundefined(word2.rank) then
    if word2.vc = vc & word2.rank > rank then
      word2.rank := word2.rank - 1;
    end;
  end;
  for i : HazardSlot do
    if i < hazardCount then
      if hazard[i].vc = vc & hazard[i].rank > rank then
        hazard[i].rank := hazard[i].rank - 1;
      end;
    end;
  end;
  if rxReal[vc] > 0 & !ORDER_AT_LOOKUP then
    if rxRank[vc] > rank then
      rxRank[vc] := rxRank[vc] - 1;
    end;
  end;
  snoopsInSlice[vc] := snoopsInSlice[vc] - 1;
end;

-- The environment may take the adaptive snoop channel's last mesh egress
-- credit and never return it.
rule "adaptive snoop credits run out"
  ADAPTIVE_STALL & !adaptiveStalled
==>
begin
  adaptiveStalled := true;
end;

-- One clock cycle of the slice and the PHY end

ruleset arrival : Arrival; egress : EgressGrant; txGrant : TxGrant;
        ingress : Ingress do
  rule "cycle"
    -- far die: a snoop needs a credit, an answer needs an unanswered request
    (arrival = SNOOP_ADAPTIVE -> rxHeld[0] < RX_ENTRIES)
    & (arrival = SNOOP_ESCAPE -> rxHeld[1] < RX_ENTRIES)
    & (arrival = ANSWER_WAY0 -> valid[0] & !answered[0])
    & (arrival = ANSWER_WAY1 -> valid[1] & !answered[1])

    -- Lookups of other sets matter only while an allocation is pending.
    & (arrival = OTHER_LOOKUP -> OTHER_SETS & (pending > 0 | txGrantValid))

    -- egress scheduler sources
    & (egress = READ_ADAPTIVE -> rxHeld[0] > 0 & !adaptiveStalled)
    & (egress = READ_ESCAPE -> rxHeld[1] > 0)
    & (egress = RELEASE_ADAPTIVE -> hqReady[0] > 0 & !adaptiveStalled)
    & (egress = RELEASE_ESCAPE -> hqReady[1] > 0)

    -- VN arbiter
    & (txGrant = GRANT_ADAPTIVE -> txNotice[0] > 0)
    & (txGrant = GRANT_ESCAPE -> txNotice[1] > 0)
    & (txGrant != NO_TX_GRANT & PENDING_CREDITS -> pendingCredit > 0)

    -- mesh ingress fills an empty TX-buffer channel
    & (ingress = INGRESS_ADAPTIVE -> !txChannel[0].present)
    & (ingress = INGRESS_ESCAPE -> !txChannel[1].present)
  ==>
  var
    next : Word;
    rxAccesses : 0 .. 3;
    scoreboardAccesses : 0 .. 2;
    retiring : boolean;
    retireWay : Way;
    entry : HazardEntry;
    found : boolean;
    freeWay : Way;
    leaving : boolean;
    leaveSlot : HazardSlot;
    written : boolean;
    slot : HazardSlot;
    departing : boolean;
    departVc : Vc;
    departRank : Rank;
    sentReady : array [Vc] of boolean;
    bypass : boolean;
    refundIn : array [Vc] of boolean;
    readyIn : array [Vc] of boolean;
    noticeIn : array [Vc] of boolean;
    pendingRefundIn : boolean;
    arrivalVc : Vc;
    arrivalWay : Way;
    egressVc : Vc;
    grantChannel : Vc;
    ingressChannel : Vc;
    validBefore : array [Way] of boolean;
    heldBefore : boolean;
  begin
    arrivalVc := arrival = SNOOP_ESCAPE ? 1 : 0;
    arrivalWay := arrival = ANSWER_WAY1 ? 1 : 0;
    egressVc := egress = READ_ESCAPE | egress = RELEASE_ESCAPE ? 1 : 0;
    grantChannel := txGrant = GRANT_ESCAPE ? 1 : 0;
    ingressChannel := ingress = INGRESS_ESCAPE ? 1 : 0;

    rxAccesses := 0;
    scoreboardAccesses := 0;
    retiring := false;
    undefine retireWay;
    departing := false;
    undefine departVc;
    undefine departRank;
    written := false;

    -- L1 compares against the flops as they stand at the clock edge
    validBefore := valid;

    -- latch the control nets of the last cycle
    refundIn := refundNet;
    readyIn := readyNet;
    noticeIn := noticeNet;
    pendingRefundIn := pendingRefundNet;
    for vc : Vc do
      refundNet[vc] := false;
      noticeNet[vc] := false;
    end;
    pendingRefundNet := false;

    -- find the entry that a release grant at the input register takes

    leaving := false;
    undefine leaveSlot;
    if wordIn.grant = RELEASE then
      for i : HazardSlot do
        if !leaving & HazardReady(i) then
          if hazard[i].vc = wordIn.grantVc & hazard[i].notified then
            if hazard[i].readyOrder = 0 then
              leaving := true;
              leaveSlot := i;
            end;
          end;
        end;
      end;
      assert "release finds no ready snoop" leaving;
    end;

    -- L1: find the last queued snoop of the line and vc

    next := wordL1;
    if wordL1.flit = SNOOP then
      next.behind := false;
      next.follows := false;
      undefine next.leader;
      for i : HazardSlot do
        if i < hazardCount then
          if SameChain(hazard[i].vc, wordL1.vc)
             & (COMPARE_SEES_LEAVE | !(leaving & leaveSlot = i)) then
            next.behind := true;
            next.follows := true;
            next.leader := i;
          end;
        end;
      end;
    end;

    -- L2: retire, enter the hazard queue or leave

    switch wordL2.flit
    case ANSWER:
      assert "answer names a free way" valid[wordL2.way];
      retiring := true;
      retireWay := wordL2.way;
      valid[retireWay] := false;
      answered[retireWay] := false;
      for i : HazardSlot do
        if i < hazardCount then
          hazard[i].wait[retireWay] := false;
          hazard[i].after[retireWay] := false;
        end;
      end;

    case SNOOP:
      if exists w : Way do wordL2.wait[w] end | QUEUE_BEHIND & wordL2.behind then
        if hazardCount < HAZARD_SIZE then
          undefine entry;
          entry.vc := wordL2.vc;
          entry.wait := wordL2.wait;
          entry.after := wordL2.after;
          entry.rank := wordL2.rank;
          entry.notified := false;
          entry.follows := FOLLOW_LINE & wordL2.follows;
          if entry.follows then
            entry.leader := wordL2.leader;
          end;

          -- The snoop in L1 also compares against the one written here.
          if BEHIND_COMPARES_L2 & next.flit = SNOOP then
            if SameChain(wordL2.vc, next.vc) then
              next.behind := true;
              next.follows := true;
              next.leader := hazardCount;
              cover "same-line compare hits the snoop being written" true;
            end;
          end;

          hazard[hazardCount] := entry;
          hazardCount := hazardCount + 1;
          written := true;
          if hazardCount = HAZARD_SIZE then
            cover "hazard queue full" true;
          end;
        else
          assert "hazard queue overflow" !RESERVED_ADMISSION;

          -- The unreserved design wrote a snoop that found the queue full
          -- into its RX-buffer channel, outside the PHY end's schedule.
          rxAccesses := rxAccesses + 1;
          assert "RX-buffer channel overflow" rxReal[wordL2.vc] < RX_ENTRIES;
          rxReal[wordL2.vc] := rxReal[wordL2.vc] + 1;
          departing := true;
          departVc := wordL2.vc;
          departRank := wordL2.rank;
        end;
      else
        assert "snoop leaves before an answer it must follow"
          forall w : Way do !wordL2.after[w] end;
        assert "same-line snoops of one vc leave out of lookup order"
          wordL2.rank = 0;
        departing := true;
        departVc := wordL2.vc;
        departRank := wordL2.rank;
        if RESERVED_ADMISSION then
          refundNet[wordL2.vc] := true;
        end;
      end;

    case RELEASED:
      assert "snoop leaves before an answer it must follow"
        forall w : Way do !wordL2.after[w] end;
      assert "same-line snoops of one vc leave out of lookup order"
        wordL2.rank = 0;
      departing := true;
      departVc := wordL2.vc;
      departRank := wordL2.rank;

    else
    end;

    -- L1: compare valid ways, read the scoreboard for answers

    switch wordL1.flit
    case SNOOP:
      if ORDER_AT_LOOKUP then
        next.rank := snoopsInSlice[next.vc];
        snoopsInSlice[next.vc] := snoopsInSlice[next.vc] + 1;
      end;
      for w : Way do
        next.after[w] := validBefore[w] & !(retiring & retireWay = w);
        if RETIRE_COMPARE then
          next.wait[w] := next.after[w];
        else
          next.wait[w] := validBefore[w];
        end;
      end;
    case ANSWER, OTHER_ANSWER:
      scoreboardAccesses := scoreboardAccesses + 1;
    else
    end;
    wordL2 := next;

    -- slice input register: RX-buffer write or read, hazard-queue release

    next := wordIn;
    if wordIn.buffered then
      rxAccesses := rxAccesses + 1;
      assert "RX-buffer channel overflow" rxReal[wordIn.vc] < RX_ENTRIES;
      rxReal[wordIn.vc] := rxReal[wordIn.vc] + 1;
      if !ORDER_AT_LOOKUP then
        rxRank[wordIn.vc] := wordIn.rank;
      end;
      next.flit := NO_FLIT;
      undefine next.vc;
      undefine next.rank;
      next.buffered := false;
    end;
    if wordIn.grant = READ then
      rxAccesses := rxAccesses + 1;
      assert "RX-buffer read of an empty channel" rxReal[wordIn.grantVc] > 0;
      rxReal[wordIn.grantVc] := rxReal[wordIn.grantVc] - 1;
      next.flit := SNOOP;
      next.vc := wordIn.grantVc;
      if !ORDER_AT_LOOKUP then
        next.rank := rxRank[wordIn.grantVc];
        if rxReal[wordIn.grantVc] = 0 then
          undefine rxRank[wordIn.grantVc];
        end;
      end;
      next.grant := NO_GRANT;
      undefine next.grantVc;
    end;
    assert "RX-buffer SRAM sees two accesses" rxAccesses <= 1;

    if leaving then
      next.flit := RELEASED;
      next.vc := hazard[leaveSlot].vc;
      next.rank := hazard[leaveSlot].rank;
      next.after := hazard[leaveSlot].after;
      next.grant := NO_GRANT;
      undefine next.grantVc;
      for i : HazardSlot do
        if i >= leaveSlot & i < hazardCount - 1 then
          hazard[i] := hazard[i + 1];
        end;
      end;
      undefine hazard[hazardCount - 1];
      hazardCount := hazardCount - 1;

      -- Clear every link to the leaving entry, also in the snoop that has
      -- just passed L1, and move the others down with the queue.
      for i : HazardSlot do
        if i < hazardCount then
          if hazard[i].vc = next.vc & hazard[i].notified then
            hazard[i].readyOrder := hazard[i].readyOrder - 1;
          end;
          if hazard[i].follows then
            if hazard[i].leader = leaveSlot then
              if written & i = hazardCount - 1 then
                cover "a leave clears the link of the snoop being written" true;
              end;
              hazard[i].follows := false;
              undefine hazard[i].leader;
            elsif hazard[i].leader > leaveSlot then
              hazard[i].leader := hazard[i].leader - 1;
            end;
          end;
        end;
      end;
      if wordL2.flit = SNOOP & wordL2.follows then
        if wordL2.leader = leaveSlot then
          cover "a leave clears the link of the snoop in L1" true;
          wordL2.follows := false;
          undefine wordL2.leader;
        elsif wordL2.leader > leaveSlot then
          wordL2.leader := wordL2.leader - 1;
        end;
      end;
    end;
    wordL1 := next;

    -- pending allocation written in a cycle without a lookup

    if pending > 0 & scoreboardAccesses = 0 then
      scoreboardAccesses := scoreboardAccesses + 1;
      pending := pending - 1;
      pendingRefundNet := true;
    end;
    assert "scoreboard SRAM sees two accesses" scoreboardAccesses <= 1;

    -- TX grant reads a request and allocates its way

    if txGrantValid then
      alias request : txChannel[txGrantChannel] do
        assert "grant finds no request" request.present;
        assert "grant reads an entry before its write" request.written;
        if WAY_AT_WALK then
          assert "grant finds no reserved way" request.reserved;
          freeWay := request.way;
          reserved[freeWay] := false;
        else
          assert "grant finds a full set" exists w : Way do !valid[w] end;
          found := false;
          for w : Way do
            if !found & !valid[w] then
              found := true;
              freeWay := w;
            end;
          end;
        end;
        assert "way allocated twice" !valid[freeWay];
        valid[freeWay] := true;
        assert "pending-allocation overflow" pending < PENDING_SIZE;
        pending := pending + 1;
        if pending = PENDING_SIZE then
          cover "pending-allocation buffer full" true;
        end;
        request := EmptyRequest();
      end;
    end;

    -- write the oldest held request in a cycle without a read

    heldBefore := Held(0) | Held(1);
    if heldBefore & !txGrantValid then
      txChannel[heldOldest].written := true;
      if Held(1 - heldOldest) then
        heldOldest := 1 - heldOldest;
      else
        undefine heldOldest;
      end;
    end;

    -- Mesh ingress writes a request into the TX buffer. It is held while a
    -- read takes the SRAM or an older request is still held.

    if ingress != NO_INGRESS then
      txChannel[ingressChannel].present := true;
      txChannel[ingressChannel].written := !txGrantValid & !heldBefore;
      txChannel[ingressChannel].reserved := false;
      txChannel[ingressChannel].noticed := false;
      if Held(ingressChannel) then
        cover "request held behind a read or an older request" true;
        if !Held(1 - ingressChannel) then
          heldOldest := ingressChannel;
        end;
      end;
    end;

    -- walk the request channels: reserve a way, send a notice

    for channel : Vc do
      alias request : txChannel[channel] do
        if request.present & request.written & !request.noticed then
          if WAY_AT_WALK then
            found := false;
            for w : Way do
              if !found & !valid[w] & !reserved[w] then
                found := true;
                reserved[w] := true;
                request.reserved := true;
                request.way := w;
                request.noticed := true;
                noticeNet[channel] := true;
              end;
            end;
            if !found then
              cover "walk holds a request for a full set" true;
            end;
          elsif exists w : Way do !valid[w] end then
            request.noticed := true;
            noticeNet[channel] := true;
          end;
        end;
      end;
    end;

    -- Send ready notices, one per vc and cycle. Entries that become ready in
    -- the same cycle go youngest first, the worst order that the RTL's slot
    -- numbers can give.

    for vc : Vc do
      sentReady[vc] := false;
    end;
    for i : HazardSlot do
      slot := HAZARD_SIZE - 1 - i;
      if HazardReady(slot) then
        if !hazard[slot].notified & !sentReady[hazard[slot].vc] then
          hazard[slot].readyOrder := NotifiedCount(hazard[slot].vc);
          hazard[slot].notified := true;
          sentReady[hazard[slot].vc] := true;
        end;
      end;
    end;

    -- PHY end: take the notices of the last cycle

    for vc : Vc do
      readyNet[vc] := sentReady[vc];
      if refundIn[vc] then
        pool[vc] := pool[vc] + 1;
      end;
      if readyIn[vc] then
        hqReady[vc] := hqReady[vc] + 1;
      end;
      if noticeIn[vc] then
        txNotice[vc] := txNotice[vc] + 1;
      end;
    end;
    if pendingRefundIn & PENDING_CREDITS then
      pendingCredit := pendingCredit + 1;
    end;

    if departing then
      Depart(departVc, departRank, wordL1, wordL2);
    end;

    -- steering: bypass or buffer the arriving flit

    next := EmptyWord();
    bypass := false;
    switch arrival
    case SNOOP_ADAPTIVE, SNOOP_ESCAPE:
      next.flit := SNOOP;
      next.vc := arrivalVc;
      if !ORDER_AT_LOOKUP then
        next.rank := snoopsInSlice[arrivalVc];
        snoopsInSlice[arrivalVc] := snoopsInSlice[arrivalVc] + 1;
      end;
      if rxHeld[arrivalVc] = 0 & (!RESERVED_ADMISSION | pool[arrivalVc] > 0)
         & !(arrivalVc = 0 & adaptiveStalled) then
        bypass := true;
        if RESERVED_ADMISSION then
          pool[arrivalVc] := pool[arrivalVc] - 1;
        end;
      else
        if rxHeld[arrivalVc] = 0 & !adaptiveStalled then
          cover "snoop without a reservation is buffered" true;
        end;
        next.buffered := true;
        rxHeld[arrivalVc] := rxHeld[arrivalVc] + 1;
      end;
    case ANSWER_WAY0, ANSWER_WAY1:
      next.flit := ANSWER;
      next.way := arrivalWay;
      answered[arrivalWay] := true;
      bypass := true;
    case OTHER_LOOKUP:
      next.flit := OTHER_ANSWER;
      bypass := true;
    else
    end;

    -- egress scheduler: a word without a bypass carries one grant

    switch egress
    case READ_ADAPTIVE, READ_ESCAPE:
      assume !bypass & !next.buffered
           & (!RESERVED_ADMISSION | pool[egressVc] > 0);
      next.grant := READ;
      next.grantVc := egressVc;
      rxHeld[egressVc] := rxHeld[egressVc] - 1;
      if RESERVED_ADMISSION then
        pool[egressVc] := pool[egressVc] - 1;
      end;
    case RELEASE_ADAPTIVE, RELEASE_ESCAPE:
      assume !bypass & !next.buffered;
      next.grant := RELEASE;
      next.grantVc := egressVc;
      hqReady[egressVc] := hqReady[egressVc] - 1;
      if RESERVED_ADMISSION then
        pool[egressVc] := pool[egressVc] + 1;
      end;
    else
    end;
    wordIn := next;

    -- VN arbiter

    txGrantValid := txGrant != NO_TX_GRANT;
    if txGrantValid then
      txGrantChannel := grantChannel;
      txNotice[grantChannel] := txNotice[grantChannel] - 1;
      if PENDING_CREDITS then
        pendingCredit := pendingCredit - 1;
      end;
    else
      undefine txGrantChannel;
      if PENDING_CREDITS & pendingCredit = 0 & txNotice[0] + txNotice[1] > 0 then
        cover "request waits for a pending credit" true;
      end;
    end;
  end;
end;

-- Properties

invariant "pool within its size"
  forall vc : Vc do pool[vc] <= PoolSize(vc) end;

-- A stale wait bit would still clear when its way is reused, so the queue
-- could drain in the liveness check. This invariant catches it at once.
invariant "hazard entry waits only for outstanding requests"
  forall i : HazardSlot do
    i < hazardCount -> forall w : Way do hazard[i].wait[w] -> valid[w] end
  end;

invariant "hazard entry follows an older entry"
  forall i : HazardSlot do
    i < hazardCount & hazard[i].follows -> hazard[i].leader < i
  end;

-- Only adaptive mesh credits release an adaptive entry, so an escape entry
-- that follows one is not covered by the escape-channel argument.
invariant "escape entry never waits on an adaptive entry"
  forall i : HazardSlot do
    i < hazardCount & hazard[i].vc = 1 & hazard[i].follows
      -> hazard[hazard[i].leader].vc = 1
  end;

cover "escape entry queued while the adaptive snoops are stalled"
  !ADAPTIVE_STALL
  | adaptiveStalled
    & exists i : HazardSlot do i < hazardCount & hazard[i].vc = 0 end
    & exists i : HazardSlot do i < hazardCount & hazard[i].vc = 1 end;

-- Once the adaptive snoop credits have run out, only adaptive entries may
-- stay in the queue.
liveness "hazard queue can empty"
  !CHECK_DRAIN | forall i : HazardSlot do
    i < hazardCount -> adaptiveStalled & hazard[i].vc = 0
  end;
