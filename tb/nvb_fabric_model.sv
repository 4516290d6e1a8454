package nvb_fabric_model_pkg;
  import nvb_reference_model_pkg::*;

  class nvb_capsule;
    logic [255:0] beats[$];
    logic [31:0] header;
    int gap_before;
    int serial;
    bit measured;

    function new();
      gap_before = 0;
      serial = 0;
      measured = 0;
    endfunction
  endclass

  // fabric transport engine: offers capsules back to back unless a capsule asks for a gap
  class nvb_capsule_source;
    nvb_random random;
    nvb_capsule normal[$];
    nvb_capsule urgent[$];
    nvb_capsule current;
    int beat_index;
    int gap_left;
    bit valid;
    logic [255:0] data;
    logic [31:0] user;
    bit last;
    longint beats_sent;

    function new(longint unsigned seed);
      random = new(seed);
      beats_sent = 0;
      reset();
    endfunction

    function void reset();
      normal.delete();
      urgent.delete();
      current = null;
      beat_index = 0;
      gap_left = 0;
      valid = 0;
      data = '0;
      user = '0;
      last = 0;
    endfunction

    function bit idle();
      return current == null && normal.size() == 0 && urgent.size() == 0 && !valid;
    endfunction

    function int queued();
      return normal.size() + urgent.size() + (current != null);
    endfunction

    function void clock(bit in_reset, bit ready);
      logic [63:0] noise;
      if (in_reset) begin
        reset();
        return;
      end
      if (valid && ready) begin
        beats_sent++;
        beat_index++;
        if (beat_index == current.beats.size()) current = null;
      end
      valid = 0;
      if (current == null) begin
        if (urgent.size() != 0) current = urgent.pop_front();
        else if (normal.size() != 0) current = normal.pop_front();
        if (current != null) begin
          beat_index = 0;
          gap_left = current.gap_before;
        end
      end
      if (current == null) return;
      if (beat_index == 0 && gap_left > 0) begin
        gap_left--;
        return;
      end
      valid = 1;
      data = current.beats[beat_index];
      last = beat_index == current.beats.size() - 1;
      // the header counts on the first beat only, so later beats carry noise there
      noise = random.next64();
      user = (beat_index == 0) ? current.header : noise[31:0];
    endfunction
  endclass

  // response sink, with optional backpressure of odd lengths
  class nvb_response_sink;
    nvb_random random;
    int ready_mode;
    int stall_percent;
    int stall_left;
    bit ready;

    function new(longint unsigned seed);
      random = new(seed);
      ready_mode = 0;
      stall_percent = 0;
      stall_left = 0;
      ready = 0;
    endfunction

    function void clock(bit in_reset);
      if (in_reset) begin
        ready = 0;
        stall_left = 0;
        return;
      end
      case (ready_mode)
        0: ready = 1;
        1: begin
          if (stall_left == 0 && random.chance(stall_percent)) stall_left = 2 * int'(random.below(4)) + 1;
          ready = stall_left == 0;
          if (stall_left > 0) stall_left--;
        end
        default: ready = 0;
      endcase
    endfunction
  endclass

endpackage
