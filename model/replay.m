-- Sample ring replay pointers, one step per word

const
  D_MIN : 2;
  PASS_WORDS : 4;
  D_MAX : 6;
  QUEUE : 4;

  -- model switches, each false for the specified design
  START_IGNORES_QUEUE : false;
  PASS1_WATCHES_OLDEST : false;

  -- distances behind wp, one past the oldest readable word
  FAR : D_MAX + 1;

type
  distance_t : 0..FAR;
  count_t : 0..PASS_WORDS;
  index_t : 0..QUEUE - 1;
  length_t : 0..QUEUE;

  state_t : enum { IDLE, ACQ, TRACK, HOLD, PASS1 };
  word_t : enum { GOOD, DEFECT, MERGED };

  entry_t : record
    start : distance_t;
    stop : distance_t;
    closed : boolean;
  end;

var
  -- detector
  queue : array [index_t] of entry_t;
  length : length_t;
  in_defect : boolean;

  -- controller
  state : state_t;
  read_distance : distance_t;
  count : count_t;
  replay_distance : distance_t;
  passing : boolean;
  start_hold : boolean;
  written : 0..D_MIN;
  clean : boolean;

  -- words in the window, by distance behind wp
  words : array [distance_t] of word_t;
  delivered : distance_t;

procedure clear_entry(i : index_t);
begin
  undefine queue[i].start;
  undefine queue[i].stop;
  undefine queue[i].closed;
end;

procedure pop();
begin
  for i : index_t do
    if i < length - 1 then
      queue[i].start := queue[i + 1].start;
      queue[i].closed := queue[i + 1].closed;
      if queue[i].closed then
        queue[i].stop := queue[i + 1].stop;
      else
        undefine queue[i].stop;
      end;
    end;
  end;
  clear_entry(length - 1);
  length := length - 1;
end;

function older(d : distance_t) : distance_t;
begin
  if d = FAR then
    return FAR;
  else
    return d + 1;
  end;
end;

startstate
begin
  for i : index_t do
    clear_entry(i);
  end;
  length := 0;
  in_defect := false;

  state := IDLE;
  undefine read_distance;
  undefine count;
  undefine replay_distance;
  passing := false;
  start_hold := false;
  written := 0;
  clean := false;

  for d : distance_t do
    undefine words[d];
  end;
  delivered := FAR;
end;

ruleset defective : boolean; lock_loss : boolean do
  rule "word time"
    !clean | !defective & !lock_loss
  ==>
  var
    address : distance_t;
    hold : boolean;
    deliver : boolean;
    target : distance_t;
    decide : boolean;
  begin
    -- even edge: the oldest word leaves the window
    if !isundefined(words[D_MAX]) & words[D_MAX] = GOOD & delivered > D_MAX then
      error "good word lost uncounted";
    end;

    -- everything moves one word further behind wp
    for d := FAR to 1 by -1 do
      if isundefined(words[d - 1]) then
        undefine words[d];
      else
        words[d] := words[d - 1];
      end;
    end;
    delivered := older(delivered);
    for i : index_t do
      if i < length then
        queue[i].start := older(queue[i].start);
        if queue[i].closed then
          queue[i].stop := older(queue[i].stop);
        end;
      end;
    end;
    if !isundefined(read_distance) then
      read_distance := older(read_distance);
    end;
    if !isundefined(replay_distance) then
      replay_distance := older(replay_distance);
    end;
    if written < D_MIN then
      written := written + 1;
    end;

    -- defect detector on the word just written
    if defective then
      words[1] := DEFECT;
      if !in_defect then
        if length < QUEUE then
          queue[length].start := 1;
          queue[length].closed := false;
          length := length + 1;
        else
          -- merged: the good words since the youngest end stay in the span
          for d : distance_t do
            if d >= 2 & d <= queue[QUEUE - 1].stop then
              words[d] := MERGED;
            end;
          end;
          queue[QUEUE - 1].closed := false;
          undefine queue[QUEUE - 1].stop;
        end;
        in_defect := true;
      end;
    else
      words[1] := GOOD;
      if in_defect then
        queue[length - 1].stop := 1;
        queue[length - 1].closed := true;
        in_defect := false;
      end;
    end;

    -- odd edge: controller, with read_distance pointing at rp
    hold := false;
    deliver := false;
    decide := false;
    undefine address;

    if state = IDLE then
      if written = D_MIN then
        address := D_MIN;
        if !START_IGNORES_QUEUE & length > 0 & queue[0].start = D_MIN then
          state := HOLD;
          hold := true;
          start_hold := true;
        else
          state := ACQ;
          count := 1;
          deliver := true;
        end;
      end;

    elsif (state = TRACK | state = ACQ) & length > 0 & queue[0].start = read_distance then
      state := HOLD;
      undefine count;
      address := read_distance;
      hold := true;

    elsif state = TRACK & lock_loss then
      address := read_distance;
      decide := true;

    elsif state = HOLD then
      address := read_distance;
      if queue[0].closed then
        if queue[0].stop >= D_MIN then
          target := queue[0].stop;
        else
          target := D_MIN;
        end;
        if target < read_distance then
          address := target;
        end;
      end;
      if queue[0].closed & address = queue[0].stop then
        pop();
        decide := true;
      else
        hold := true;
      end;

    elsif state = PASS1 then
      if count = PASS_WORDS then
        address := replay_distance;
        undefine replay_distance;
        undefine count;
        passing := false;
        state := TRACK;
        deliver := true;
      else
        address := read_distance;
        count := count + 1;
        if PASS1_WATCHES_OLDEST then
          if passing then
            if queue[0].closed & queue[0].stop = address then
              passing := false;
            else
              hold := true;
            end;
          elsif length > 0 & queue[0].start = address then
            passing := true;
            hold := true;
          end;
        else
          for i : index_t do
            if i < length then
              if address <= queue[i].start & (queue[i].closed -> address > queue[i].stop) then
                hold := true;
              end;
            end;
          end;
        end;
      end;

    elsif state = ACQ then
      address := read_distance;
      deliver := true;
      if count = PASS_WORDS then
        state := TRACK;
        undefine count;
      else
        count := count + 1;
      end;

    else
      address := read_distance;
      deliver := true;
    end;

    -- replay decision for the end just read; a hold at the start word has no
    -- locked pass to recover and reacquires in place
    if decide & start_hold then
      state := ACQ;
      deliver := true;
      count := 1;
      start_hold := false;
    elsif decide then
      if address + PASS_WORDS <= D_MAX then
        state := PASS1;
        replay_distance := address;
      else
        state := ACQ;
        deliver := true;
      end;
      count := 1;
    end;

    -- checks on the word read
    if !isundefined(address) then
      assert address >= D_MIN & address <= D_MAX "D outside D_min .. D_max";
      assert !(words[address] = DEFECT & !hold) "defect word read without hold";
      if deliver then
        assert address < delivered "word delivered twice or out of order";
        for d : distance_t do
          if d > address & d < delivered & !isundefined(words[d]) then
            assert words[d] != GOOD "good word skipped";
          end;
        end;
        delivered := address;
      end;
      read_distance := address - 1;
    end;
  end;
end;

rule "defects stop"
  !clean
==>
begin
  clean := true;
end;

liveness "tracking resumes once defects stop"
  clean & state = TRACK;
