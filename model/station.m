-- Register ring station handshake, one station and its unit

const
  -- model switches, each false for the specified design
  SECOND_PACKET : false;
  TAKE_WITH_ACK_HIGH : false;
  ANY_CLOCK_RATIO : false;
  SHORT_UNIT_RESET : false;
  MATCH_WRITE_FLAG_ONLY : false;

type
  bit_t : 0..1;
  register_t : 0..1;
  packet_t : 1..2;
  owner_t : 0..2;

  status_t : enum { REQUEST, DONE, BUSY, IN_RESET };
  phase_t : enum { FREE, REQUESTED, RELEASED, COMPLETE };
  framing_t : enum { WAIT_IDLE, READY, HEADER_TAKEN, HEADER_DONE_READ, HEADER_PASS };
  slot_t : enum { SLOT_FREE, SLOT_DATA, SLOT_IDLE };

  packet_record : record
    active : boolean;
    write : boolean;
    reg : register_t;
    value : bit_t;
    sent : boolean;
  end;

var
  -- ring master
  packets : array [packet_t] of packet_record;
  master_slot : slot_t;
  slot_packet : packet_t;
  slot_data : bit_t;
  slot_check : boolean;
  slot_expect : bit_t;
  resets_stopped : boolean;

  -- station, ring_clk
  station_reset : boolean;
  framing : framing_t;
  staged_write : boolean;
  staged_reg : register_t;
  staged_packet : packet_t;
  phase : phase_t;
  ack_sync : boolean;
  unit_capture : boolean;
  unit_flag : boolean;

  -- buffer and result, no reset
  buffer_write : boolean;
  buffer_reg : register_t;
  buffer_data : bit_t;
  result : bit_t;

  -- unit, adc_clk
  unit_reset : boolean;
  request_sync : boolean;
  seen_low : boolean;
  ack : boolean;
  registers : array [register_t] of bit_t;

  -- buffer history for the checks
  owner : owner_t;
  applied : boolean;
  effective : boolean;
  answered_in_reset : boolean;
  read_value : bit_t;

function request() : boolean;
begin
  return phase = REQUESTED;
end;

-- The unit samples every ring_clk level before the next ring_clk edge,
-- because adc_clk (115 MHz) is more than twice ring_clk (25 MHz).
function ring_may_tick() : boolean;
begin
  return ANY_CLOCK_RATIO | unit_reset | request_sync = request();
end;

procedure drop_packet(k : packet_t);
begin
  packets[k].active := false;
  undefine packets[k].write;
  undefine packets[k].reg;
  undefine packets[k].value;
  undefine packets[k].sent;
  if owner = k then
    owner := 0;
  end;
end;

startstate
begin
  owner := 0;
  for k : packet_t do
    drop_packet(k);
  end;
  master_slot := SLOT_FREE;
  undefine slot_packet;
  undefine slot_data;
  slot_check := false;
  undefine slot_expect;
  resets_stopped := false;

  station_reset := false;
  framing := WAIT_IDLE;
  undefine staged_write;
  undefine staged_reg;
  undefine staged_packet;
  phase := FREE;
  ack_sync := false;
  unit_capture := false;
  unit_flag := false;

  undefine buffer_write;
  undefine buffer_reg;
  undefine buffer_data;
  undefine result;

  unit_reset := false;
  request_sync := true;
  seen_low := false;
  ack := false;
  for r : register_t do
    registers[r] := 0;
  end;

  applied := false;
  effective := false;
  answered_in_reset := false;
  undefine read_value;
end;

-- Master picks a packet

ruleset k : packet_t; write : boolean; r : register_t; v : bit_t do
  rule "master starts a packet"
    !packets[k].active & (write | v = 0) & (k = 1 | SECOND_PACKET & packets[1].active)
  ==>
  begin
    packets[k].active := true;
    packets[k].write := write;
    packets[k].reg := r;
    packets[k].value := v;
    packets[k].sent := false;
  end;
end;

-- One ring_clk edge, with the beat the master puts on ring_in

ruleset choice : 0..2 do
  rule "ring clock"
    ring_may_tick()
    & (choice = 0
       | (choice = 2 -> SECOND_PACKET)
         & master_slot = SLOT_FREE & !station_reset & packets[choice].active)
  ==>
  var
    valid : boolean;
    header : boolean;
    k : packet_t;
    old_phase : phase_t;
    old_ack_sync : boolean;
    old_flag : boolean;
    status : status_t;
    data : bit_t;
  begin
    -- beat on ring_in
    header := choice != 0;
    valid := header | master_slot = SLOT_DATA;
    if header then
      k := choice;
    elsif valid then
      k := slot_packet;
    end;

    -- beat lost while the station is in reset
    if station_reset then
      if valid then
        master_slot := SLOT_IDLE;
        undefine slot_packet;
        undefine slot_data;
      else
        master_slot := SLOT_FREE;
      end;
      slot_check := false;
      undefine slot_expect;
    else
      old_phase := phase;
      old_ack_sync := ack_sync;
      old_flag := unit_flag;

      -- unit reset capture, cleared once the synchronizer has seen it
      if unit_flag & !unit_reset then
        unit_capture := false;
      end;

      -- handshake
      if old_flag then
        phase := FREE;
      elsif old_phase = REQUESTED & old_ack_sync then
        phase := RELEASED;
      elsif old_phase = RELEASED & !old_ack_sync then
        phase := COMPLETE;
      end;

      -- header beat
      if header & framing = READY then
        if old_flag then
          status := IN_RESET;
          framing := HEADER_PASS;
        elsif old_phase = FREE & (!old_ack_sync | TAKE_WITH_ACK_HIGH) then
          status := BUSY;
          framing := HEADER_TAKEN;
          staged_write := packets[k].write;
          staged_reg := packets[k].reg;
          staged_packet := k;
        elsif old_phase = COMPLETE
              & buffer_write = packets[k].write
              & (MATCH_WRITE_FLAG_ONLY | buffer_reg = packets[k].reg) then
          status := DONE;
          phase := FREE;
          if packets[k].write then
            framing := HEADER_PASS;
          else
            framing := HEADER_DONE_READ;
          end;
        else
          status := BUSY;
          framing := HEADER_PASS;
        end;

      elsif header then
        status := REQUEST;
        framing := WAIT_IDLE;

      -- data beat
      elsif valid then
        data := slot_data;
        if framing = HEADER_TAKEN & !old_flag then
          buffer_write := staged_write;
          buffer_reg := staged_reg;
          buffer_data := data;
          phase := REQUESTED;
          owner := staged_packet;
          applied := false;
          effective := false;
          answered_in_reset := false;
          undefine read_value;
        elsif framing = HEADER_DONE_READ then
          data := result;
        end;
        if slot_check then
          assert data = slot_expect "read data belongs to another header";
        end;
        undefine staged_write;
        undefine staged_reg;
        undefine staged_packet;
        framing := WAIT_IDLE;

      else
        framing := READY;
      end;

      -- reply at the master
      if header then
        if status = DONE then
          assert buffer_write = packets[k].write & buffer_reg = packets[k].reg
            "done reply for another header";
          assert applied "done for a packet that was not performed";
          assert !packets[k].write | buffer_data = packets[k].value
            "done for a write that was not performed";
          assert SECOND_PACKET | packets[k].sent "done on the first send of a packet";
          slot_check := !packets[k].write;
          if slot_check then
            slot_expect := read_value;
          else
            undefine slot_expect;
          end;
          slot_data := packets[k].value;
          drop_packet(k);
          owner := 0;
        elsif status = IN_RESET then
          if owner = k then
            assert !(packets[k].write & effective) "write answered in reset has taken effect";
            answered_in_reset := true;
            owner := 0;
          end;
          slot_check := false;
          undefine slot_expect;
          slot_data := packets[k].value;
          drop_packet(k);
        else
          if status = BUSY then
            packets[k].sent := true;
          end;
          slot_check := false;
          undefine slot_expect;
          slot_data := packets[k].value;
        end;
        master_slot := SLOT_DATA;
        slot_packet := k;
      elsif valid then
        master_slot := SLOT_IDLE;
        undefine slot_packet;
        undefine slot_data;
        slot_check := false;
        undefine slot_expect;
      else
        master_slot := SLOT_FREE;
      end;

    end;
  end;
end;

-- One adc_clk edge of the unit

rule "adc clock"
  !unit_reset
==>
var
  old_request : boolean;
begin
  old_request := request_sync;
  request_sync := request();

  if old_request & seen_low & !ack then
    assert !applied "transaction applied twice";
    assert !answered_in_reset "transaction applied after in reset";
    if buffer_write then
      registers[buffer_reg] := buffer_data;
    else
      result := registers[buffer_reg];
      read_value := registers[buffer_reg];
    end;
    applied := true;
    effective := true;
    ack := true;
  elsif !old_request & ack then
    ack := false;
  end;

  if !old_request then
    seen_low := true;
  end;
end;

-- Synchronizers into ring_clk, each a delay of any length

rule "acknowledge reaches the station"
  !station_reset & ack_sync != ack
==>
begin
  ack_sync := ack;
end;

rule "unit reset reaches the station"
  !station_reset & unit_flag != unit_capture
==>
begin
  unit_flag := unit_capture;
end;

-- Resets

rule "unit reset asserted"
  !unit_reset & !resets_stopped
==>
begin
  unit_reset := true;
  unit_capture := true;
  request_sync := true;
  seen_low := false;
  ack := false;
  for r : register_t do
    registers[r] := 0;
  end;
  effective := false;
end;

-- adc_rst_n is held until the station has withdrawn its request
rule "unit reset released"
  unit_reset & (SHORT_UNIT_RESET | unit_flag & phase = FREE)
==>
begin
  unit_reset := false;
end;

rule "ring reset asserted"
  !station_reset & !resets_stopped
==>
begin
  station_reset := true;
  framing := WAIT_IDLE;
  undefine staged_write;
  undefine staged_reg;
  undefine staged_packet;
  phase := FREE;
  ack_sync := true;
  unit_flag := true;
  for k : packet_t do
    drop_packet(k);
  end;
  slot_check := false;
  undefine slot_expect;
end;

rule "ring reset released"
  station_reset & ring_may_tick()
==>
begin
  station_reset := false;
end;

rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

liveness "every packet is answered once resets stop"
  resets_stopped & !packets[1].active & !packets[2].active;
