package nvb_reference_model_pkg;

  localparam int ZONE_COUNT = 1024;
  localparam int TAG_COUNT = 256;
  localparam int MAX_WORLDS = 64;

  typedef enum int {CLASS_WRITE, CLASS_APPEND, CLASS_READ, CLASS_ZONE, CLASS_OTHER} command_class_e;
  typedef enum int {FATE_FORWARD, FATE_ERROR, FATE_DISCARD} fate_e;

  // opcodes
  localparam logic [7:0] OPCODE_FLUSH = 8'h00;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [7:0] OPCODE_WRITE_ZEROES = 8'h08;
  localparam logic [7:0] OPCODE_ZONE_SEND = 8'h79;
  localparam logic [7:0] OPCODE_ZONE_RECEIVE = 8'h7A;
  localparam logic [7:0] OPCODE_ZONE_APPEND = 8'h7D;

  // status field: DNR in bit 14, SCT in 10:8, SC in 7:0
  localparam logic [14:0] STATUS_SUCCESS = 15'h0000;
  localparam logic [14:0] STATUS_INVALID_FIELD = 15'h4002;
  localparam logic [14:0] STATUS_INVALID_QUEUE = 15'h4101;
  localparam logic [14:0] STATUS_INVALID_NAMESPACE = 15'h400B;
  localparam logic [14:0] STATUS_INVALID_OPCODE = 15'h4001;
  localparam logic [14:0] STATUS_LBA_OUT_OF_RANGE = 15'h4080;
  localparam logic [14:0] STATUS_ZONE_OFFLINE = 15'h41BB;
  localparam logic [14:0] STATUS_ZONE_READ_ONLY = 15'h41BA;
  localparam logic [14:0] STATUS_ZONE_FULL = 15'h41B9;
  localparam logic [14:0] STATUS_ZONE_INVALID_WRITE = 15'h41BC;
  localparam logic [14:0] STATUS_ZONE_BOUNDARY = 15'h41B8;
  localparam logic [14:0] STATUS_ZONE_TRANSITION = 15'h41BF;

  // zone states
  localparam logic [2:0] ZONE_EMPTY = 3'd0;
  localparam logic [2:0] ZONE_OPEN = 3'd1;
  localparam logic [2:0] ZONE_CLOSED = 3'd2;
  localparam logic [2:0] ZONE_FULL = 3'd3;
  localparam logic [2:0] ZONE_READ_ONLY = 3'd4;
  localparam logic [2:0] ZONE_OFFLINE = 3'd5;

  // zone send actions
  localparam int ACTION_CLOSE = 1;
  localparam int ACTION_FINISH = 2;
  localparam int ACTION_OPEN = 3;
  localparam int ACTION_RESET = 4;
  localparam int ACTION_OFFLINE = 5;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_ZONE_CONFIG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ZONE_INDEX = 12'h010;
  localparam logic [11:0] REG_ZONE_POINTER = 12'h014;
  localparam logic [11:0] REG_ZONE_CAPACITY = 12'h018;
  localparam logic [11:0] REG_ZONE_STATE = 12'h01C;
  localparam logic [11:0] REG_ZONE_COMMAND = 12'h020;
  localparam logic [11:0] REG_NS_BASE = 12'h100;
  localparam logic [11:0] REG_QUEUE_BASE = 12'h200;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h300;
  localparam logic [31:0] ID_VALUE = 32'h4E56_4231;

  // counters
  localparam int COUNTER_CAPSULES_RECEIVED = 0;
  localparam int COUNTER_COMMANDS_FORWARDED = 1;
  localparam int COUNTER_RESPONSES_SENT = 2;
  localparam int COUNTER_LOCAL_ERRORS = 3;
  localparam int COUNTER_CAPSULES_DISCARDED = 4;
  localparam int COUNTER_COMPLETIONS_DROPPED = 5;
  localparam int COUNTER_WINDOW_OVERFLOWS = 6;
  localparam int COUNTER_READ_STALL_CYCLES = 7;

  typedef struct packed {
    logic [27:0] pointer;
    logic [27:0] capacity;
    logic [2:0] state;
  } zone_entry_t;

  typedef struct {
    fate_e fate;
    logic [14:0] status;
    logic [255:0] entry0;
    logic [255:0] entry1;
    logic [7:0] queue;
  } outcome_t;

  // failure reporting for every part of the bench
  int unsigned bench_errors = 0;
  longint bench_cycle = 0;
  int unsigned repeats[string];
  int unsigned messages_shown = 0;

  // a message that repeats every cycle is shown twice
  function automatic void bench_fail(string message);
    bench_errors++;
    if (!repeats.exists(message)) repeats[message] = 0;
    repeats[message]++;
    if (messages_shown < 200 && repeats[message] <= 2) begin
      messages_shown++;
      $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    end
  endfunction

  function automatic string status_name(logic [14:0] status);
    case (status)
      STATUS_SUCCESS: return "Success";
      STATUS_INVALID_FIELD: return "Invalid Field in Command";
      STATUS_INVALID_QUEUE: return "Invalid Queue Identifier";
      STATUS_INVALID_NAMESPACE: return "Invalid Namespace or Format";
      STATUS_INVALID_OPCODE: return "Invalid Command Opcode";
      STATUS_LBA_OUT_OF_RANGE: return "LBA Out of Range";
      STATUS_ZONE_OFFLINE: return "Zone Is Offline";
      STATUS_ZONE_READ_ONLY: return "Zone Is Read Only";
      STATUS_ZONE_FULL: return "Zone Is Full";
      STATUS_ZONE_INVALID_WRITE: return "Zone Invalid Write";
      STATUS_ZONE_BOUNDARY: return "Zone Boundary Error";
      STATUS_ZONE_TRANSITION: return "Invalid Zone State Transition";
      default: return $sformatf("status 0x%04h", status);
    endcase
  endfunction

  // zone send action on one entry; returns 0 when the state does not allow it
  function automatic bit zone_action(int action, inout zone_entry_t entry);
    logic [2:0] state = entry.state;
    bit offline = state >= ZONE_OFFLINE;
    case (action)
      ACTION_CLOSE: begin
        if (state != ZONE_OPEN && state != ZONE_CLOSED) return 0;
        entry.state = ZONE_CLOSED;
      end
      ACTION_FINISH: begin
        if (state > ZONE_FULL) return 0;
        entry.state = ZONE_FULL;
        entry.pointer = entry.capacity;
      end
      ACTION_OPEN: begin
        if (state > ZONE_CLOSED) return 0;
        entry.state = ZONE_OPEN;
      end
      ACTION_RESET: begin
        if (state > ZONE_FULL) return 0;
        entry.state = ZONE_EMPTY;
        entry.pointer = 0;
      end
      ACTION_OFFLINE: begin
        if (state != ZONE_READ_ONLY && !offline) return 0;
        entry.state = ZONE_OFFLINE;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // select all takes only the zones of its action's set in the ZNS command set, never an empty one
  function automatic bit select_all_action(int action, inout zone_entry_t entry);
    logic [2:0] state = entry.state;
    case (action)
      ACTION_CLOSE: if (state != ZONE_OPEN) return 0;
      ACTION_FINISH: if (state != ZONE_OPEN && state != ZONE_CLOSED) return 0;
      ACTION_OPEN: if (state != ZONE_CLOSED) return 0;
      ACTION_RESET: if (state != ZONE_OPEN && state != ZONE_CLOSED && state != ZONE_FULL) return 0;
      ACTION_OFFLINE: if (state != ZONE_READ_ONLY) return 0;
      default: return 0;
    endcase
    return zone_action(action, entry);
  endfunction

  // xorshift generator, so that runs repeat whatever $urandom is seeded with
  class nvb_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0) return 0;
      value = next64();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] bits256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  class command_record;
    int serial;
    longint arrival_index;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [31:0] header;
    int beats;
    longint first_beat_cycle;
    longint arrival_cycle;
    realtime arrival_time;

    int fabric_queue;
    logic [7:0] opcode;
    logic [15:0] host_cid;
    logic [31:0] fabric_nsid;
    logic [63:0] slba;
    longint unsigned count;
    int zsa;
    bit select_all;
    command_class_e command_class;
    int namespace_index;
    logic [31:0] local_nsid;
    bit zoned;
    int zone;

    // predicted outcome, one element per world of an open zone access
    outcome_t out[$];

    // observed
    bit valid_seen;
    longint valid_cycle;
    int tag;
    bit beat0_sent;
    bit sent;
    longint sent_cycle;
    bit completed;
    longint completion_cycle;
    logic [127:0] completion;
    bit responded;
    bit local_error;
    logic [63:0] range_first;
    logic [63:0] range_last;

    function new();
      serial = 0;
      beats = 0;
      valid_seen = 0;
      tag = -1;
      beat0_sent = 0;
      sent = 0;
      completed = 0;
      responded = 0;
      local_error = 0;
      zone = -1;
      namespace_index = -1;
    endfunction

    function int key();
      return (fabric_queue << 16) | int'(host_cid);
    endfunction

    function string describe();
      return $sformatf("serial %0d (opcode 0x%02h, queue %0d, cid 0x%04h, nsid 0x%0h, slba 0x%0h, count %0d)",
                       serial, opcode, fabric_queue, host_cid, fabric_nsid, slba, count);
    endfunction
  endclass

  class nvb_reference_model;
    // registers
    bit enable;
    int zone_shift;
    int zone_index;
    logic [31:0] ns_fabric_nsid[8];
    logic [31:0] ns_local_nsid[8];
    logic [31:0] ns_control[8];
    logic [31:0] queue_map[64];
    longint unsigned counter[8];
    logic [15:0] counter_capture[8];
    bit capture_known[8];

    // zone table; the zone under an open APB access lives in the worlds instead
    zone_entry_t zone_table[ZONE_COUNT];

    // one world per place that an APB zone access may take among the commands to its zone
    int world_zone_index;
    bit float_open;
    int float_operation;
    int world_count;
    bit world_alive[$];
    bit world_applied[$];
    zone_entry_t world_zone[$];
    zone_entry_t world_registers[$];
    command_record multi_world_records[$];

    // command bookkeeping
    command_record by_serial[int];
    command_record awaiting_response[int];
    command_record pending_send[$];
    command_record open_writes[$];
    command_record completion_order[$];
    command_record tag_owner[TAG_COUNT];
    int local_errors_seen;
    longint arrivals;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      enable = 0;
      zone_shift = 16;
      zone_index = 0;
      foreach (ns_fabric_nsid[n]) begin
        ns_fabric_nsid[n] = 0;
        ns_local_nsid[n] = 0;
        ns_control[n] = 0;
      end
      foreach (queue_map[q]) queue_map[q] = 0;
      foreach (counter[c]) begin
        counter[c] = 0;
        counter_capture[c] = 0;
        capture_known[c] = 1;
      end
      foreach (zone_table[z]) zone_table[z] = '0;
      world_zone_index = -1;
      float_open = 0;
      float_operation = 0;
      world_count = 1;
      world_alive = {1'b1};
      world_applied = {1'b1};
      world_zone = {zone_entry_t'(0)};
      world_registers = {zone_entry_t'(0)};
      multi_world_records.delete();
      by_serial.delete();
      awaiting_response.delete();
      pending_send.delete();
      open_writes.delete();
      completion_order.delete();
      foreach (tag_owner[t]) tag_owner[t] = null;
      local_errors_seen = 0;
      arrivals = 0;
    endfunction

    // worlds

    function int world_of(command_record record, int world);
      return (world < record.out.size()) ? world : record.out.size() - 1;
    endfunction

    function outcome_t outcome_in(command_record record, int world);
      return record.out[world_of(record, world)];
    endfunction

    function int first_alive();
      for (int j = 0; j < world_count; j++) begin
        if (world_alive[j]) return j;
      end
      return 0;
    endfunction

    function zone_entry_t zone_get(int zone, int world);
      if (zone == world_zone_index) return world_zone[world];
      return zone_table[zone];
    endfunction

    function void apply_float(int world);
      if (float_operation == 1) begin
        world_registers[world] = world_zone[world];
      end else begin
        world_zone[world] = world_registers[world];
      end
      world_applied[world] = 1;
    endfunction

    function void open_new_world();
      int last = world_count - 1;
      if (world_count >= MAX_WORLDS) begin
        bench_fail("too many commands to one zone during an APB zone access");
        return;
      end
      world_zone.push_back(world_zone[last]);
      world_registers.push_back(world_registers[last]);
      world_alive.push_back(world_alive[last]);
      world_applied.push_back(1'b0);
      apply_float(last);
      world_count++;
    endfunction

    function bit outcomes_equal(outcome_t a, outcome_t b);
      return a.fate == b.fate && a.status == b.status && a.entry0 == b.entry0 && a.entry1 == b.entry1 && a.queue == b.queue;
    endfunction

    // fold the worlds into one; every world still alive must agree on what is still unseen
    function void settle();
      int chosen;
      command_record kept[$];
      chosen = first_alive();
      for (int j = 0; j < world_count; j++) begin
        if (!world_alive[j] || j == chosen) continue;
        if (world_zone[j] != world_zone[chosen] || world_registers[j] != world_registers[chosen]) begin
          bench_fail($sformatf("the place of an APB zone access among the commands to zone %0d was not settled by what the bridge showed", world_zone_index));
          break;
        end
      end
      foreach (multi_world_records[i]) begin
        command_record record = multi_world_records[i];
        outcome_t picked = outcome_in(record, chosen);
        if (!record.responded) begin
          for (int j = 0; j < world_count; j++) begin
            if (world_alive[j] && !outcomes_equal(outcome_in(record, j), picked)) begin
              bench_fail($sformatf("command %s still has two possible outcomes when the next APB zone access starts", record.describe()));
              break;
            end
          end
        end
        record.out = {picked};
      end
      multi_world_records.delete();
      if (world_zone_index >= 0) zone_table[world_zone_index] = world_zone[chosen];
      world_zone = {world_zone[chosen]};
      world_registers = {world_registers[chosen]};
      world_alive = {1'b1};
      world_applied = {1'b1};
      world_count = 1;
      world_zone_index = -1;
      float_open = 0;
    endfunction

    // an APB ZONE_COMMAND read (1) or write (2) starts
    function void float_begin(int operation);
      settle();
      world_zone_index = zone_index;
      world_zone[0] = zone_table[zone_index];
      world_applied[0] = 0;
      float_open = 1;
      float_operation = operation;
    endfunction

    // and ends with apb_pready
    function void float_end();
      if (!float_open) return;
      if (!world_applied[world_count - 1]) apply_float(world_count - 1);
      float_open = 0;
    endfunction

    // a refused access took no effect: keep the world in which it comes after everything
    function void float_cancel();
      bit keep[$];
      if (!float_open) return;
      for (int j = 0; j < world_count; j++) keep.push_back(j == world_count - 1);
      void'(restrict_worlds(keep, "a refused ZONE_COMMAND access took effect"));
      world_applied[world_count - 1] = 1;
      float_open = 0;
    endfunction

    // keep only the worlds in which keep is set; an empty result is a failure and changes nothing
    function bit restrict_worlds(bit keep[$], string message);
      bit any = 0;
      for (int j = 0; j < world_count; j++) begin
        if (world_alive[j] && keep[j]) any = 1;
      end
      if (!any) begin
        bench_fail(message);
        return 0;
      end
      for (int j = 0; j < world_count; j++) begin
        world_alive[j] = world_alive[j] & keep[j];
      end
      return 1;
    endfunction

    // command decode and checks

    function command_class_e class_of(logic [7:0] opcode);
      case (opcode)
        OPCODE_WRITE, OPCODE_WRITE_ZEROES: return CLASS_WRITE;
        OPCODE_ZONE_APPEND: return CLASS_APPEND;
        OPCODE_READ: return CLASS_READ;
        OPCODE_ZONE_SEND: return CLASS_ZONE;
        default: return CLASS_OTHER;
      endcase
    endfunction

    function longint unsigned zone_size();
      return 64'd1 << zone_shift;
    endfunction

    function bit namespace_zoned(int index);
      return ns_control[index][1];
    endfunction

    // rules 2 to 7 of the error table
    function logic [14:0] early_checks(command_record c);
      bit zone_target;
      longint unsigned last_plus_one;
      if (c.fabric_queue > 63 || !queue_map[c.fabric_queue][31]) return STATUS_INVALID_QUEUE;
      c.namespace_index = -1;
      for (int n = 0; n < 8; n++) begin
        if (ns_control[n][0] && ns_fabric_nsid[n] == c.fabric_nsid) begin
          c.namespace_index = n;
          break;
        end
      end
      if (c.namespace_index < 0) return STATUS_INVALID_NAMESPACE;
      c.local_nsid = ns_local_nsid[c.namespace_index];
      c.zoned = namespace_zoned(c.namespace_index);
      if ((c.command_class == CLASS_APPEND || c.command_class == CLASS_ZONE) && !c.zoned) return STATUS_INVALID_OPCODE;
      last_plus_one = c.slba + c.count;
      if (c.command_class == CLASS_READ || c.command_class == CLASS_WRITE || c.command_class == CLASS_APPEND) begin
        if (c.slba[63:48] != 0) return STATUS_LBA_OUT_OF_RANGE;
      end
      if ((c.command_class == CLASS_READ || c.command_class == CLASS_WRITE) && last_plus_one > (64'd1 << 48)) return STATUS_LBA_OUT_OF_RANGE;
      zone_target = c.command_class == CLASS_APPEND || (c.command_class == CLASS_ZONE && !c.select_all);
      if (c.zoned) begin
        if ((c.command_class == CLASS_READ || c.command_class == CLASS_WRITE) && last_plus_one > (64'(ZONE_COUNT) << zone_shift)) return STATUS_LBA_OUT_OF_RANGE;
        if (zone_target && (c.slba >> zone_shift) > 64'(ZONE_COUNT - 1)) return STATUS_LBA_OUT_OF_RANGE;
      end
      if (zone_target && (c.slba & (zone_size() - 1)) != 0) return STATUS_INVALID_FIELD;
      if (c.command_class == CLASS_ZONE && (c.zsa < 1 || c.zsa > 5)) return STATUS_INVALID_FIELD;
      return STATUS_SUCCESS;
    endfunction

    // rules 8 to 13 and the pointer move, on the command's own zone
    function logic [14:0] zone_step(command_record c, inout zone_entry_t entry, output logic [63:0] assigned);
      longint unsigned pointer = 64'(entry.pointer);
      longint unsigned capacity = 64'(entry.capacity);
      longint unsigned offset = c.slba & (zone_size() - 1);
      assigned = c.slba;
      if (c.command_class == CLASS_ZONE) begin
        if (!zone_action(c.zsa, entry)) return STATUS_ZONE_TRANSITION;
        return STATUS_SUCCESS;
      end
      if (entry.state >= ZONE_OFFLINE) return STATUS_ZONE_OFFLINE;
      if (entry.state == ZONE_READ_ONLY) return STATUS_ZONE_READ_ONLY;
      if (entry.state == ZONE_FULL || pointer == capacity) return STATUS_ZONE_FULL;
      if (c.command_class == CLASS_WRITE && offset != pointer) return STATUS_ZONE_INVALID_WRITE;
      if (pointer + c.count > capacity) return STATUS_ZONE_BOUNDARY;
      if (c.command_class == CLASS_APPEND) assigned = (64'(c.zone) << zone_shift) + pointer;
      pointer = pointer + c.count;
      entry.pointer = pointer[27:0];
      entry.state = (pointer == capacity) ? ZONE_FULL : ZONE_OPEN;
      return STATUS_SUCCESS;
    endfunction

    function outcome_t error_outcome(logic [14:0] status);
      outcome_t o;
      o.fate = FATE_ERROR;
      o.status = status;
      o.entry0 = '0;
      o.entry1 = '0;
      o.queue = '0;
      return o;
    endfunction

    function outcome_t forward_outcome(command_record c, logic [63:0] assigned);
      outcome_t o;
      o.fate = FATE_FORWARD;
      o.status = STATUS_SUCCESS;
      o.entry0 = c.beat0;
      o.entry0[31:16] = 16'h0000;
      o.entry0[63:32] = c.local_nsid;
      if (c.command_class == CLASS_APPEND) o.entry0[7:0] = OPCODE_WRITE;
      o.entry1 = c.beat1;
      if (c.command_class == CLASS_APPEND) o.entry1[127:64] = assigned;
      if (c.zoned && (c.command_class == CLASS_WRITE || c.command_class == CLASS_APPEND || c.command_class == CLASS_ZONE)) begin
        o.queue = ns_control[c.namespace_index][15:8];
      end else begin
        o.queue = queue_map[c.fabric_queue][7:0];
      end
      return o;
    endfunction

    function outcome_t zone_outcome(command_record c, inout zone_entry_t entry);
      logic [63:0] assigned;
      logic [14:0] status;
      status = zone_step(c, entry, assigned);
      if (status != STATUS_SUCCESS) return error_outcome(status);
      return forward_outcome(c, assigned);
    endfunction

    function void select_all(int action);
      zone_entry_t entry;
      foreach (zone_table[z]) begin
        if (z == world_zone_index) continue;
        entry = zone_table[z];
        if (select_all_action(action, entry)) zone_table[z] = entry;
      end
      if (world_zone_index >= 0) begin
        for (int j = 0; j < world_count; j++) begin
          entry = world_zone[j];
          if (select_all_action(action, entry)) world_zone[j] = entry;
        end
      end
    endfunction

    // a beat accepted on the port; a discard counts at the beat that decides it
    function void beat_accepted(int index, logic [31:0] header, bit last);
      if (header[11:8] != 4'd1) begin
        if (index == 0) counter[COUNTER_CAPSULES_DISCARDED]++;
      end else if ((index == 0 && last) || (index == 1 && !last)) begin
        counter[COUNTER_CAPSULES_DISCARDED]++;
      end
    endfunction

    // a capsule's last beat was accepted
    function command_record arrive(logic [255:0] beats[$], logic [31:0] header, longint first_beat_cycle, longint cycle, realtime now);
      command_record c = new();
      logic [14:0] status;
      counter[COUNTER_CAPSULES_RECEIVED]++;
      if (header[11:8] != 4'd1) return null;
      c.beat0 = beats[0];
      c.beat1 = (beats.size() > 1) ? beats[1] : '0;
      c.beats = beats.size();
      c.header = header;
      c.serial = int'(beats[0][95:64]);
      c.first_beat_cycle = first_beat_cycle;
      c.arrival_cycle = cycle;
      c.arrival_time = now;
      c.arrival_index = arrivals++;
      c.fabric_queue = int'(header[7:0]);
      c.opcode = c.beat0[7:0];
      c.host_cid = c.beat0[31:16];
      c.fabric_nsid = c.beat0[63:32];
      c.slba = c.beat1[127:64];
      c.count = 64'(c.beat1[143:128]) + 1;
      c.zsa = int'(c.beat1[167:160]);
      c.select_all = c.beat1[168];
      c.command_class = class_of(c.opcode);
      if (awaiting_response.exists(c.key())) begin
        bench_fail($sformatf("bench reused queue %0d cid 0x%04h while outstanding", c.fabric_queue, c.host_cid));
      end
      awaiting_response[c.key()] = c;
      by_serial[c.serial] = c;

      if (c.beats != 2) begin
        c.out.push_back(error_outcome(STATUS_INVALID_FIELD));
        return c;
      end

      pending_send.push_back(c);
      status = early_checks(c);
      if (status != STATUS_SUCCESS) begin
        c.out.push_back(error_outcome(status));
        return c;
      end

      if (c.zoned && (c.command_class == CLASS_WRITE || c.command_class == CLASS_APPEND || (c.command_class == CLASS_ZONE && !c.select_all))) begin
        c.zone = int'(c.slba >> zone_shift);
        if (c.zone == world_zone_index) begin
          if (float_open) open_new_world();
          for (int j = 0; j < world_count; j++) begin
            zone_entry_t entry = world_zone[j];
            c.out.push_back(zone_outcome(c, entry));
            world_zone[j] = entry;
          end
          multi_world_records.push_back(c);
        end else begin
          zone_entry_t entry = zone_table[c.zone];
          c.out.push_back(zone_outcome(c, entry));
          zone_table[c.zone] = entry;
        end
        return c;
      end

      if (c.command_class == CLASS_ZONE) begin
        if (float_open) open_new_world();
        select_all(c.zsa);
      end
      c.out.push_back(forward_outcome(c, c.slba));
      return c;
    endfunction

    // drv_sq: the first cycle in which an entry's beat 0 is valid
    function command_record entry_valid(logic [255:0] data, logic [7:0] sq_queue, longint cycle);
      command_record c;
      int serial = int'(data[95:64]);
      int position = -1;
      bit keep[$];
      outcome_t o;
      int tag;
      if (!by_serial.exists(serial)) begin
        bench_fail($sformatf("drv_sq entry with no matching command (dword 2 0x%08h)", data[95:64]));
        return null;
      end
      c = by_serial[serial];
      foreach (pending_send[i]) begin
        if (pending_send[i] == c) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        bench_fail($sformatf("drv_sq entry for %s, which was already sent or never forwarded", c.describe()));
        return null;
      end

      // every earlier command still unsent must be one that is not forwarded
      for (int i = 0; i < position; i++) begin
        command_record earlier = pending_send[i];
        keep.delete();
        for (int j = 0; j < world_count; j++) keep.push_back(outcome_in(earlier, j).fate != FATE_FORWARD);
        void'(restrict_worlds(keep, $sformatf("drv_sq sent %s before %s, which arrived earlier and should be forwarded (out of order or lost)",
                                              c.describe(), earlier.describe())));
      end
      for (int i = 0; i <= position; i++) void'(pending_send.pop_front());

      tag = int'(data[23:16]);
      keep.delete();
      for (int j = 0; j < world_count; j++) begin
        logic [255:0] expected;
        o = outcome_in(c, j);
        expected = o.entry0;
        expected[23:16] = data[23:16];
        keep.push_back(o.fate == FATE_FORWARD && expected == data && o.queue == sq_queue);
      end
      o = outcome_in(c, first_alive());
      if (o.fate != FATE_FORWARD) begin
        void'(restrict_worlds(keep, $sformatf("drv_sq sent %s, which should be rejected with %s", c.describe(), status_name(o.status))));
      end else begin
        logic [255:0] expected = o.entry0;
        expected[23:16] = data[23:16];
        void'(restrict_worlds(keep, $sformatf("drv_sq beat 0 of %s: expected queue %0d data %h, got queue %0d data %h",
                                              c.describe(), o.queue, expected, sq_queue, data)));
      end
      if (data[31:24] != 0) bench_fail($sformatf("drv_sq CID bits 15:8 not zero for %s", c.describe()));
      if (tag_owner[tag] != null) begin
        bench_fail($sformatf("tag %0d given to %s while %s still holds it", tag, c.describe(), tag_owner[tag].describe()));
      end
      tag_owner[tag] = c;
      c.tag = tag;
      c.valid_seen = 1;
      c.valid_cycle = cycle;

      // read after write ordering
      if (c.command_class == CLASS_READ) begin
        logic [63:0] first = c.slba;
        logic [63:0] last = c.slba + c.count - 1;
        c.range_first = first;
        c.range_last = last;
        foreach (open_writes[i]) begin
          command_record w = open_writes[i];
          if (w.arrival_index < c.arrival_index && w.local_nsid == c.local_nsid && w.range_first <= last && first <= w.range_last) begin
            bench_fail($sformatf("read %s forwarded while earlier write %s (LBA 0x%0h to 0x%0h) has no completion",
                                 c.describe(), w.describe(), w.range_first, w.range_last));
          end
        end
      end
      return c;
    endfunction

    // drv_sq: beat 1 accepted
    function void entry_sent(command_record c, logic [255:0] data, logic [7:0] sq_queue, longint cycle);
      bit keep[$];
      outcome_t o;
      for (int j = 0; j < world_count; j++) begin
        o = outcome_in(c, j);
        keep.push_back(o.entry1 == data && o.queue == sq_queue);
      end
      o = outcome_in(c, first_alive());
      void'(restrict_worlds(keep, $sformatf("drv_sq beat 1 of %s: expected queue %0d data %h, got queue %0d data %h",
                                            c.describe(), o.queue, o.entry1, sq_queue, data)));
      c.sent = 1;
      c.sent_cycle = cycle;
      counter[COUNTER_COMMANDS_FORWARDED]++;
      if (c.command_class == CLASS_WRITE || c.command_class == CLASS_APPEND) begin
        c.range_first = data[127:64];
        c.range_last = data[127:64] + c.count - 1;
        open_writes.push_back(c);
      end
    endfunction

    // drv_cq: a completion accepted
    function command_record completion_accepted(logic [127:0] data, longint cycle);
      logic [15:0] cid = data[111:96];
      command_record c = null;
      if (cid[15:8] == 0) c = tag_owner[cid[7:0]];
      if (c != null) begin
        if (!c.sent || c.completed) c = null;
      end
      if (c == null) begin
        counter[COUNTER_COMPLETIONS_DROPPED]++;
        return null;
      end
      c.completed = 1;
      c.completion_cycle = cycle;
      c.completion = data;
      completion_order.push_back(c);
      foreach (open_writes[i]) begin
        if (open_writes[i] == c) begin
          open_writes.delete(i);
          break;
        end
      end
      return c;
    endfunction

    // fab_rsp: a response accepted
    function void response_accepted(logic [255:0] data, logic [31:0] header, longint cycle);
      int response_queue = int'(data[95:80]);
      logic [15:0] cid = data[111:96];
      logic [14:0] status = data[127:113];
      command_record c;
      counter[COUNTER_RESPONSES_SENT]++;
      if (data[255:128] != 0 || data[79:64] != 0 || data[112] != 0) begin
        bench_fail($sformatf("response for queue %0d cid 0x%04h has non-zero SQHD, phase or upper half: %h", response_queue, cid, data));
      end
      if (header != {20'h0, 4'd2, data[87:80]} || data[95:88] != 0) begin
        bench_fail($sformatf("response header 0x%08h does not match SQID 0x%04h", header, data[95:80]));
      end
      if (response_queue > 255 || !awaiting_response.exists((response_queue << 16) | int'(cid))) begin
        bench_fail($sformatf("response for queue %0d cid 0x%04h answers no outstanding command", response_queue, cid));
        return;
      end
      c = awaiting_response[(response_queue << 16) | int'(cid)];
      awaiting_response.delete(c.key());
      c.responded = 1;

      if (c.completed) begin
        logic [63:0] expected_dwords = (c.command_class == CLASS_APPEND) ? c.range_first : c.completion[63:0];
        if (completion_order.size() == 0 || completion_order[0] != c) begin
          bench_fail($sformatf("response for %s leaves out of completion order (expected %s first)",
                               c.describe(), completion_order.size() ? completion_order[0].describe() : "none"));
        end
        foreach (completion_order[i]) begin
          if (completion_order[i] == c) begin
            completion_order.delete(i);
            break;
          end
        end
        if (data[63:0] != expected_dwords || status != c.completion[127:113]) begin
          bench_fail($sformatf("response for %s: expected DW0/DW1 0x%016h status 0x%04h, got 0x%016h status 0x%04h",
                               c.describe(), expected_dwords, c.completion[127:113], data[63:0], status));
        end
        tag_owner[c.tag] = null;
        return;
      end
      if (c.valid_seen) begin
        bench_fail($sformatf("response for %s before its drive completion", c.describe()));
        return;
      end

      begin
        bit keep[$];
        outcome_t o = outcome_in(c, first_alive());
        for (int j = 0; j < world_count; j++) begin
          outcome_t w = outcome_in(c, j);
          keep.push_back(w.fate == FATE_ERROR && w.status == status);
        end
        if (o.fate == FATE_ERROR) begin
          void'(restrict_worlds(keep, $sformatf("local response for %s: expected %s, got %s", c.describe(), status_name(o.status), status_name(status))));
        end else begin
          void'(restrict_worlds(keep, $sformatf("local response %s for %s, which should be forwarded", status_name(status), c.describe())));
        end
        if (data[63:0] != 0) bench_fail($sformatf("local response for %s has DW0/DW1 0x%016h", c.describe(), data[63:0]));
        c.local_error = 1;
        local_errors_seen++;
        counter[COUNTER_LOCAL_ERRORS]++;
        foreach (pending_send[i]) begin
          if (pending_send[i] == c) begin
            pending_send.delete(i);
            break;
          end
        end
      end
    endfunction

    // commands still waiting for their response
    function int outstanding();
      return awaiting_response.num();
    endfunction

    function int tags_held();
      int held = 0;
      foreach (tag_owner[t]) begin
        if (tag_owner[t] != null) held++;
      end
      return held;
    endfunction

    function void report_outstanding(string context_text);
      int shown = 0;
      foreach (awaiting_response[k]) begin
        command_record c = awaiting_response[k];
        if (shown < 6) begin
          bench_fail($sformatf("%s: no response for %s (forwarded %0d, sent %0d, completed %0d)",
                               context_text, c.describe(), c.valid_seen, c.sent, c.completed));
        end
        shown++;
      end
    endfunction

    // registers

    function bit mapped(logic [11:0] address, output bit writable);
      writable = 0;
      if (address[1:0] != 0) return 0;
      if (address <= REG_ZONE_COMMAND) begin
        writable = address != REG_ID && address != REG_STATUS;
        return 1;
      end
      if (address >= REG_NS_BASE && address < REG_NS_BASE + 12'h080 && address[3:2] != 2'b11) begin
        writable = 1;
        return 1;
      end
      if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 12'h100) begin
        writable = 1;
        return 1;
      end
      if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h040) return 1;
      return 0;
    endfunction

    function logic [31:0] writable_mask(logic [11:0] address);
      case (address)
        REG_CONTROL: return 32'h0000_0001;
        REG_ZONE_CONFIG: return 32'h0000_001F;
        REG_ZONE_INDEX: return 32'h0000_03FF;
        REG_ZONE_POINTER, REG_ZONE_CAPACITY: return 32'h0FFF_FFFF;
        REG_ZONE_STATE: return 32'h0000_0007;
        default: ;
      endcase
      if (address >= REG_NS_BASE && address < REG_NS_BASE + 12'h080) begin
        if (address[3:2] == 2'b10) return 32'h0000_FF03;
        return 32'hFFFF_FFFF;
      end
      if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 12'h100) return 32'h8000_00FF;
      return 32'h0;
    endfunction

    // the value that a read returns now, with worlds folded to the first alive one
    function logic [31:0] stored_value(logic [11:0] address, int world);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {31'h0, enable};
        REG_ZONE_CONFIG: return 32'(zone_shift);
        REG_STATUS: return 32'h0;
        REG_ZONE_INDEX: return 32'(zone_index);
        REG_ZONE_POINTER: return {4'h0, world_registers[world].pointer};
        REG_ZONE_CAPACITY: return {4'h0, world_registers[world].capacity};
        REG_ZONE_STATE: return {29'h0, world_registers[world].state};
        default: ;
      endcase
      if (address >= REG_NS_BASE && address < REG_NS_BASE + 12'h080) begin
        int n = int'(address[6:4]);
        case (address[3:2])
          2'b00: return ns_fabric_nsid[n];
          2'b01: return ns_local_nsid[n];
          default: return ns_control[n];
        endcase
      end
      if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 12'h100) return queue_map[int'(address[7:2])];
      if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h040) begin
        int c = int'(address[5:3]);
        if (address[2] == 0) return counter[c][31:0];
        return {16'h0, counter_capture[c]};
      end
      return 32'h0;
    endfunction

    // check a read that completed normally; exact reads of counters and STATUS only when quiet
    function void register_read(logic [11:0] address, logic [31:0] data, bit error, bit quiet);
      bit writable;
      bit keep[$];
      logic [31:0] expected;
      if (!mapped(address, writable) || address == REG_ZONE_COMMAND) begin
        if (address == REG_ZONE_COMMAND) return;
        if (!error || data != 0) bench_fail($sformatf("APB read of unmapped 0x%03h: expected pslverr and zero, got pslverr %0d data 0x%08h", address, error, data));
        return;
      end
      if (error) begin
        bench_fail($sformatf("APB read of 0x%03h answered with pslverr", address));
        return;
      end
      if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h040) begin
        int c = int'(address[5:3]);
        if (address[2] == 0) begin
          if (quiet && c < COUNTER_WINDOW_OVERFLOWS) begin
            if (data != counter[c][31:0]) bench_fail($sformatf("counter %0d low word: expected %0d, got %0d", c, counter[c][31:0], data));
            counter_capture[c] = counter[c][47:32];
            capture_known[c] = 1;
          end else begin
            capture_known[c] = 0;
          end
        end else if (capture_known[c] && data != {16'h0, counter_capture[c]}) begin
          bench_fail($sformatf("counter %0d high word: expected 0x%04h, got 0x%08h", c, counter_capture[c], data));
        end
        return;
      end
      if (address == REG_STATUS) begin
        if (quiet && data != 0) bench_fail($sformatf("STATUS 0x%08h when idle, expected 0", data));
        if ((data & 32'hC0FE_00FE) != 0 || data[16:8] > 256) bench_fail($sformatf("STATUS 0x%08h has bits outside its fields", data));
        return;
      end
      for (int j = 0; j < world_count; j++) keep.push_back(stored_value(address, j) == data);
      expected = stored_value(address, first_alive());
      void'(restrict_worlds(keep, $sformatf("APB read of 0x%03h: expected 0x%08h, got 0x%08h", address, expected, data)));
    endfunction

    // apply a write that completed normally; returns the pslverr that it must give
    function bit register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      bit writable;
      logic [31:0] byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      logic [31:0] mask = writable_mask(address) & byte_mask;
      logic [31:0] merged;
      if (!mapped(address, writable) || !writable) return 1;
      if (address == REG_ZONE_COMMAND) begin
        logic [31:0] value = data & byte_mask;
        return !(value == 1 || value == 2);
      end
      merged = (stored_value(address, first_alive()) & ~mask) | (data & mask);
      case (address)
        REG_CONTROL: enable = merged[0];
        REG_ZONE_CONFIG: begin
          if (merged[4:0] < 12 || merged[4:0] > 27) return 1;
          zone_shift = int'(merged[4:0]);
        end
        REG_ZONE_INDEX: zone_index = int'(merged[9:0]);
        REG_ZONE_POINTER: for (int j = 0; j < world_count; j++) world_registers[j].pointer = ((32'(world_registers[j].pointer) & ~mask) | (data & mask)) & 32'h0FFF_FFFF;
        REG_ZONE_CAPACITY: for (int j = 0; j < world_count; j++) world_registers[j].capacity = ((32'(world_registers[j].capacity) & ~mask) | (data & mask)) & 32'h0FFF_FFFF;
        REG_ZONE_STATE: for (int j = 0; j < world_count; j++) world_registers[j].state = ((32'(world_registers[j].state) & ~mask) | (data & mask)) & 32'h7;
        default: begin
          if (address >= REG_NS_BASE && address < REG_NS_BASE + 12'h080) begin
            int n = int'(address[6:4]);
            case (address[3:2])
              2'b00: ns_fabric_nsid[n] = merged;
              2'b01: ns_local_nsid[n] = merged;
              default: ns_control[n] = merged;
            endcase
          end else if (address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 12'h100) begin
            queue_map[int'(address[7:2])] = merged;
          end
        end
      endcase
      return 0;
    endfunction

    // end of a sequence: every command answered, nothing forwarded left unseen
    function void final_check(string context_text);
      bit keep[$];
      foreach (pending_send[i]) begin
        command_record c = pending_send[i];
        keep.delete();
        for (int j = 0; j < world_count; j++) keep.push_back(outcome_in(c, j).fate != FATE_FORWARD);
        void'(restrict_worlds(keep, $sformatf("%s: %s was never sent on drv_sq", context_text, c.describe())));
      end
      report_outstanding(context_text);
      if (completion_order.size() != 0) bench_fail($sformatf("%s: %0d completions without response", context_text, completion_order.size()));
      if (open_writes.size() != 0) bench_fail($sformatf("%s: %0d writes without completion", context_text, open_writes.size()));
      settle();
    endfunction
  endclass

endpackage
