// Register handshake across a reset of either domain, through every resolution of its synchronizers
//
// Why the sweep covers every resolution. The model has no gate delays, so a first stage takes a
// change at the first edge of its clock after the change, and a case's outcome depends only on
// where each change falls among the edges that sample it. A reset pulse causes changes at its
// fall and at its rise, each delayed by one of a few path sums: a reset path alone, or with the
// request toggle, the acknowledge toggle or a synchronizer's own reset skew behind it. Every
// delay, pulse length and clock phase is a multiple of 5 ps, so every such change crosses an
// edge at a multiple of 5 ps. The fall times are a 50 ps grid across the whole access, plus a
// point 3 ps before and a point 2 ps after each crossing, and all of them lie 2 ps past a
// multiple of 5 ps. Each interval between neighbouring crossings therefore holds a fall time,
// and both sides of each crossing are run, which gives each first stage both resolutions
// against every other one. The path delays are swept over a whole period of the clock that
// samples them, so a capture can also come one edge after its neighbour's, and the pulse
// lengths start at 0.1 ns, where the release reaches the reset synchronizer before the edge
// at which the flush synchronizer captures the fall.
`timescale 1ps/1ps

module handshake_resolution_tb;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR_COUNT = 12'h020;
  localparam logic [11:0] STALL_COUNT = 12'h040;
  localparam logic [11:0] REMAP = 12'h100;
  localparam logic [31:0] REMAP_3_VALUE = 32'h8000_3C3C;
  localparam logic [31:0] REMAP_5_VALUE = 32'h8000_A5C3;
  localparam logic [31:0] REMAP_7_VALUE = 32'h8000_7E81;

  localparam integer FABRIC_RESET = 0;
  localparam integer CORE_RESET = 1;

  // Case timing, in fabric edges after the clocks start
  localparam integer RELEASE_EDGE = 2;
  localparam integer ACCESS_EDGE = 48;
  localparam integer WINDOW_AFTER = 110000;
  localparam integer HANG_CYCLES = 120;
  localparam integer RETRY_LIMIT = 40;
  localparam integer DETAILED_FAULTS = 12;

  // Sweep
  integer pulse_lengths [0:9] = '{100, 300, 1000, 2000, 3500, 7000, 10000, 15000, 25000, 40000};
  integer clock_phases [0:3] = '{300, 1900, 3600, 5200};

  // Path delays of one case: reset pin to the reset synchronizer in its own domain and in the
  // other one, the two toggles, and the late reset of a synchronizer behind its module's reset
  typedef struct {
    integer own;
    integer other;
    integer request;
    integer acknowledge;
    integer sync_skew;
  } profile_t;

  profile_t profiles [$];

  // Clocks
  integer core_period = 7000;
  integer fabric_period = 10000;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic core_running = 1'b0;
  logic core_parked = 1'b1;

  always begin
    #(fabric_period / 2);
    clk_fabric = ~clk_fabric;
  end

  initial forever begin
    core_parked = 1'b1;
    wait (core_running);
    core_parked = 1'b0;
    while (core_running) begin
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  // Reset pins and the delayed paths behind them
  logic rst_core_pin = 1'b0;
  logic rst_fabric_pin = 1'b0;
  integer fabric_reset_delay = 0;
  integer fabric_reset_core_delay = 0;
  integer core_reset_delay = 0;
  integer core_reset_fabric_delay = 0;
  integer request_delay = 0;
  integer acknowledge_delay = 0;
  integer request_sync_skew = 0;
  integer acknowledge_sync_skew = 0;

  logic request_toggle_core = 1'b0;
  logic acknowledge_toggle_fabric = 1'b0;
  bit   case_live = 1'b0;

  logic fabric_pin_at_fabric = 1'b0;
  logic fabric_pin_at_core = 1'b0;
  logic core_pin_at_core = 1'b0;
  logic core_pin_at_fabric = 1'b0;

  always @(rst_fabric_pin) fabric_pin_at_fabric <= #(fabric_reset_delay) rst_fabric_pin;
  always @(rst_fabric_pin) fabric_pin_at_core <= #(fabric_reset_core_delay) rst_fabric_pin;
  always @(rst_core_pin) core_pin_at_core <= #(core_reset_delay) rst_core_pin;
  always @(rst_core_pin) core_pin_at_fabric <= #(core_reset_fabric_delay) rst_core_pin;

  // Reset network, wired as in the top level
  wire core_rst_n;
  wire fabric_rst_n;
  wire fabric_reset_core_n;
  wire core_reset_fabric_n;
  wire flush;
  wire core_in_reset;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n_raw  (core_pin_at_core),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .rst_n_raw  (fabric_pin_at_fabric),
    .test_mode  (1'b0),
    .rst_n_sync (fabric_rst_n)
  );

  reset_sync u_fabric_reset_in_core (
    .clk        (clk_core),
    .rst_n_raw  (fabric_pin_at_core),
    .test_mode  (1'b0),
    .rst_n_sync (fabric_reset_core_n)
  );

  reset_sync u_core_reset_in_fabric (
    .clk        (clk_fabric),
    .rst_n_raw  (core_pin_at_fabric),
    .test_mode  (1'b0),
    .rst_n_sync (core_reset_fabric_n)
  );

  sync_cell u_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (!fabric_reset_core_n),
    .q     (flush)
  );

  sync_cell u_core_in_reset_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (!core_reset_fabric_n),
    .q     (core_in_reset)
  );

  wire stream_rst_n = fabric_rst_n & core_reset_fabric_n;
  wire core_handshake_rst_n = core_rst_n & fabric_reset_core_n;

  // Late synchronizer resets. A synchronizer's two flops can be cleared a skew after the rest of
  // their module, which stands for the reset tree reaching them late. The flops are held at their
  // values through the skew, clock as usual at an edge inside it, and are cleared at its end.
  logic request_sync_on_handshake;
  logic acknowledge_sync_on_handshake;
  logic request_first_held;
  logic request_second_held;
  logic acknowledge_first_held;
  logic acknowledge_second_held;
  wire request_sync_source = request_sync_on_handshake ? core_handshake_rst_n : core_rst_n;
  wire acknowledge_sync_source = acknowledge_sync_on_handshake ? stream_rst_n : fabric_rst_n;

  always @(negedge request_sync_source) begin
    if (case_live && request_sync_skew > 0) begin
      automatic time ending = $time + request_sync_skew;
      request_first_held = u_register_file.u_request_sync.stage_first;
      request_second_held = u_register_file.u_request_sync.stage_second;
      force u_register_file.u_request_sync.stage_first = request_first_held;
      force u_register_file.u_request_sync.stage_second = request_second_held;
      while ($time < ending) begin
        fork
          @(posedge clk_core);
          #(ending - $time);
        join_any
        disable fork;
        if ($time < ending) begin
          request_second_held = request_first_held;
          request_first_held = request_toggle_core;
          force u_register_file.u_request_sync.stage_first = request_first_held;
          force u_register_file.u_request_sync.stage_second = request_second_held;
        end
      end
      force u_register_file.u_request_sync.stage_first = 1'b0;
      force u_register_file.u_request_sync.stage_second = 1'b0;
      release u_register_file.u_request_sync.stage_first;
      release u_register_file.u_request_sync.stage_second;
    end
  end

  always @(negedge acknowledge_sync_source) begin
    if (case_live && acknowledge_sync_skew > 0) begin
      automatic time ending = $time + acknowledge_sync_skew;
      acknowledge_first_held = u_ahb_slave.u_acknowledge_sync.stage_first;
      acknowledge_second_held = u_ahb_slave.u_acknowledge_sync.stage_second;
      force u_ahb_slave.u_acknowledge_sync.stage_first = acknowledge_first_held;
      force u_ahb_slave.u_acknowledge_sync.stage_second = acknowledge_second_held;
      while ($time < ending) begin
        fork
          @(posedge clk_fabric);
          #(ending - $time);
        join_any
        disable fork;
        if ($time < ending) begin
          acknowledge_second_held = acknowledge_first_held;
          acknowledge_first_held = acknowledge_toggle_fabric;
          force u_ahb_slave.u_acknowledge_sync.stage_first = acknowledge_first_held;
          force u_ahb_slave.u_acknowledge_sync.stage_second = acknowledge_second_held;
        end
      end
      force u_ahb_slave.u_acknowledge_sync.stage_first = 1'b0;
      force u_ahb_slave.u_acknowledge_sync.stage_second = 1'b0;
      release u_ahb_slave.u_acknowledge_sync.stage_first;
      release u_ahb_slave.u_acknowledge_sync.stage_second;
    end
  end

  // AHB master
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Register path, with delays on the toggles
  wire        request_toggle;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_data;
  wire        acknowledge_toggle;
  wire [31:0] response_data;

  always @(request_toggle) request_toggle_core <= #(request_delay) request_toggle;
  always @(acknowledge_toggle) acknowledge_toggle_fabric <= #(acknowledge_delay) acknowledge_toggle;

  ahb_slave u_ahb_slave (
    .clk                     (clk_fabric),
    .rst_n                   (fabric_rst_n),
    .handshake_rst_n         (stream_rst_n),
    .scan_en                 (1'b0),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hreadyout),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .core_in_reset           (core_in_reset),
    .aligning                (1'b0),
    .align_discards          (16'd0),
    .overlong_discards       (16'd0),
    .clear_align_discards    (),
    .clear_overlong_discards (),
    .request_toggle          (request_toggle),
    .request_address         (request_address),
    .request_write           (request_write),
    .request_data            (request_data),
    .acknowledge_toggle      (acknowledge_toggle_fabric),
    .response_data           (response_data)
  );

  logic [3:0]    error_event = 4'd0;
  logic [3:0]    stall_event = 4'd0;
  wire           offset_drain;
  wire [543:0]   remap_table;
  wire [95:0]    windows;

  register_file u_register_file (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .handshake_rst_n    (core_handshake_rst_n),
`ifdef MASKED_HANDSHAKE
    .flush              (flush),
`endif
    .scan_en            (1'b0),
    .request_toggle     (request_toggle_core),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .error_event        (error_event),
`ifdef STALL_COUNTERS
    .stall_event        (stall_event),
`endif
    .row_done           (1'b0),
    .idle               (1'b1),
    .offset_drain       (offset_drain),
    .remap_table        (remap_table),
    .windows            (windows)
  );

  // Case state
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
    bit          sent;
    bit          done;
    bit          aborted;
    logic [31:0] read_value;
  } request_t;

  request_t requests [$];
  integer case_index;
  integer case_kind;
  integer case_faults;
  string  case_text;
  string  first_fault;
  bit     trace;
  time    case_start;
  time    fall_time;
  time    rise_time;
  bit     pulse_done;
  string  fall_phase;
  integer fabric_edge_count;

  // Fault bookkeeping
  integer faults_total = 0;
  integer faulty_cases = 0;
  integer cases_run = 0;
  integer fault_kinds [string];
  integer phase_cases [string];
  integer phase_faults [string];
  integer profile_cases [string];
  integer profile_faults [string];

  task automatic fault(input string kind, input string text);
    case_faults = case_faults + 1;
    faults_total = faults_total + 1;
    if (fault_kinds.exists(kind))
      fault_kinds[kind] = fault_kinds[kind] + 1;
    else
      fault_kinds[kind] = 1;
    if (case_faults == 1)
      first_fault = kind;
    if (faulty_cases < DETAILED_FAULTS || trace)
      $display("FAULT case=%0d %s at %0t: %s: %s", case_index, case_text, $time - case_start, kind, text);
  endtask

  // Register model
  logic        model_drain;
  logic [3:0]  model_lane_error;
  logic [15:0] model_error_count [0:3];
  logic [15:0] model_stall_count [0:3];
  logic [23:0] model_window [0:3];
  logic [16:0] model_remap [0:31];

  task automatic model_reset;
    model_drain = 1'b0;
    model_lane_error = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      model_error_count[lane] = 16'd0;
      model_stall_count[lane] = 16'd0;
      model_window[lane] = {12'd2064, 12'd0};
    end
    for (int entry = 0; entry < 32; entry++)
      model_remap[entry] = 17'd0;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [9:0] word;
    logic [31:0] value;
    word = address[11:2];
    value = 32'd0;
    if (word == 10'h000)
      value[0] = model_drain;
    if (word == 10'h001)
      value[4:0] = {1'b1, model_lane_error};
    if (word[9:2] == 8'h01)
      value = {4'd0, model_window[word[1:0]][23:12], 4'd0, model_window[word[1:0]][11:0]};
    if (word[9:2] == 8'h02)
      value[15:0] = model_error_count[word[1:0]];
`ifdef STALL_COUNTERS
    if (word[9:2] == 8'h04)
      value[15:0] = model_stall_count[word[1:0]];
`endif
    if (word[9:5] == 5'b00010)
      value = {model_remap[word[4:0]][16], 15'd0, model_remap[word[4:0]][15:0]};
    return value;
  endfunction

  // One core edge: the access that it carries out, if any, and the events sampled at it
  task automatic model_edge(input integer request, input logic [3:0] errors, input logic [3:0] stalls);
    logic [9:0] word;
    logic write;
    logic [31:0] data;
    bit access;
    access = request >= 0;
    word = access ? requests[request].address[11:2] : 10'h3FF;
    write = access && requests[request].write;
    data = access ? requests[request].data : 32'd0;
    if (access)
      requests[request].read_value = model_read(requests[request].address);

    if (write && word == 10'h000)
      model_drain = data[0];
    if (write && word == 10'h001)
      model_lane_error = (model_lane_error & ~data[3:0]) | errors;
    else
      model_lane_error = model_lane_error | errors;
    for (int lane = 0; lane < 4; lane++) begin
      if (write && word == 10'h008 + lane)
        model_error_count[lane] = 16'd0;
      else if (errors[lane] && model_error_count[lane] != 16'hFFFF)
        model_error_count[lane] = model_error_count[lane] + 16'd1;
      if (access && word == 10'h010 + lane)
        model_stall_count[lane] = {15'd0, stalls[lane]};
      else if (stalls[lane] && model_stall_count[lane] != 16'hFFFF)
        model_stall_count[lane] = model_stall_count[lane] + 16'd1;
      if (write && word == 10'h004 + lane)
        model_window[lane] = {data[27:16], data[11:0]};
    end
    if (write && word[9:5] == 5'b00010)
      model_remap[word[4:0]] = {data[31], data[15:0]};
  endtask

  // Request sent: the slave's toggle flips outside reset with the held request in place
  function automatic integer find_request(input logic [9:0] word, input logic write, input logic [31:0] data);
    for (int index = requests.size() - 1; index >= 0; index--)
      if (requests[index].address[11:2] == word && requests[index].write == write
          && (!write || requests[index].data == data))
        return index;
    return -1;
  endfunction

  time toggle_clear_time;
  time acknowledge_clear_time;

  always @(request_toggle) begin
    if (case_live && stream_rst_n === 1'b1) begin
      automatic integer index = find_request(request_address, request_write, request_data);
      if (index < 0)
        fault("invented request", "the request toggle flipped with no such request issued");
      else if (requests[index].sent)
        fault("repeated request", $sformatf("request %0d sent twice", index));
      else
        requests[index].sent = 1'b1;
    end else if (case_live && request_toggle === 1'b0) begin
      toggle_clear_time = $time;
    end
  end

  always @(acknowledge_toggle)
    if (case_live && acknowledge_toggle === 1'b0 && core_handshake_rst_n !== 1'b1)
      acknowledge_clear_time = $time;

  // Copies into the core. The model runs a cycle behind the core at its falling edge, where the
  // copy and the strobe of the last rising edge have settled, and applies the access at the next
  // rising edge only if the strobe is still there.
  time last_core_edge;
  time copy_time;
  integer copy_request;
  integer pending_request;
  bit pending_access;
  logic [3:0] pending_errors;
  logic [3:0] pending_stalls;
  time core_reset_time;

  always @(posedge u_register_file.copy_clock) begin
    copy_time = $time;
    copy_request = find_request(u_register_file.request_address, u_register_file.request_write,
                                u_register_file.request_data);
  end

  always @(negedge core_rst_n) begin
    core_reset_time = $time;
    model_reset();
    pending_access = 1'b0;
    pending_errors = 4'd0;
    pending_stalls = 4'd0;
  end

  always @(negedge clk_core) begin
    pending_access = 1'b0;
    pending_request = -1;
    if (case_live && core_rst_n === 1'b1) begin
      pending_errors = error_event;
      pending_stalls = stall_event;
      if (u_register_file.access === 1'b1) begin
        pending_access = 1'b1;
        if (copy_time != last_core_edge) begin
          fault("stale access", "the access strobe is set with no copy at the edge before it, so an older copy is carried out again");
        end else if (copy_request < 0) begin
          fault("invented access", "the copy matches no issued request");
        end else if (requests[copy_request].done) begin
          fault("repeated access", $sformatf("request %0d (0x%03h) is carried out again", copy_request,
                                             requests[copy_request].address));
        end else if (!requests[copy_request].sent) begin
          fault("invented access", $sformatf("request %0d (0x%03h) is copied before its toggle was sent",
                                             copy_request, requests[copy_request].address));
        end else begin
          pending_request = copy_request;
        end
      end else if (copy_time == last_core_edge && copy_request >= 0 && requests[copy_request].sent
                   && !requests[copy_request].done && core_reset_time < copy_time) begin
        fault("half-done access", $sformatf("request %0d (0x%03h) is copied and its strobe cleared before the edge that carries it out",
                                            copy_request, requests[copy_request].address));
      end
    end
  end

  always @(posedge clk_core) begin
    if (case_live && core_rst_n === 1'b1) begin
      if (pending_access && u_register_file.access !== 1'b1) begin
        if (pending_request >= 0)
          fault("half-done access", $sformatf("the strobe of request %0d (0x%03h) is cleared in its own cycle",
                                              pending_request, requests[pending_request].address));
        pending_request = -1;
      end
      model_edge(pending_request, pending_errors, pending_stalls);
      if (pending_request >= 0)
        requests[pending_request].done = 1'b1;
    end
    last_core_edge = $time;
  end

  // Edges since the clocks started, and the edges that capture the reset's changes
  time core_edges [$];
  time fabric_edges [$];
  integer flush_capture;
  integer release_capture;
  integer flush_rise;
  integer flush_fall;
  integer seen_fall;
  integer in_reset_capture;
  integer fabric_release_capture;
  integer in_reset_rise;
  integer in_reset_fall;
  integer acknowledge_seen_fall;
  logic last_request_seen;
  logic last_acknowledge_seen;
  bit   core_masked [$];
  bit   fabric_masked [$];

  // The stepping's mask and held core_in_reset; the released RTL has only the synchronizer outputs
`ifdef MASKED_HANDSHAKE
  wire core_mask = u_register_file.mask;
  wire fabric_mask = u_ahb_slave.core_in_reset_held;
`else
  wire core_mask = flush;
  wire fabric_mask = core_in_reset;
`endif

  function automatic integer edges_after(ref time edges [$], input time moment, input time latest);
    integer count;
    count = 0;
    foreach (edges[index])
      if (edges[index] > moment && edges[index] <= latest)
        count++;
    return count;
  endfunction

  always @(posedge clk_core)
    if (case_live)
      core_edges.push_back($time);

  always @(posedge clk_fabric)
    if (case_live) begin
      fabric_edges.push_back($time);
      fabric_edge_count++;
    end

  always @(negedge clk_core) begin
    if (case_live && fall_time > 0 && $time > fall_time) begin
      automatic integer number = edges_after(core_edges, fall_time, $time);
      if (flush_capture < 0 && u_flush_sync.stage_first === 1'b1)
        flush_capture = number;
      if (flush_rise < 0 && flush === 1'b1)
        flush_rise = number;
      if (flush_rise >= 0 && flush_fall < 0 && flush === 1'b0)
        flush_fall = number;
      if (rise_time > 0 && $time > rise_time + fabric_reset_core_delay && release_capture < 0
          && u_fabric_reset_in_core.stage_first === 1'b1)
        release_capture = number;
      if (seen_fall < 0 && last_request_seen === 1'b1 && u_register_file.request_seen === 1'b0)
        seen_fall = number;
      while (core_masked.size() <= number)
        core_masked.push_back(1'b0);
      core_masked[number] = (core_mask === 1'b1);
    end
    last_request_seen = u_register_file.request_seen;
  end

  always @(negedge clk_fabric) begin
    if (case_live && fall_time > 0 && $time > fall_time) begin
      automatic integer number = edges_after(fabric_edges, fall_time, $time);
      if (in_reset_capture < 0 && u_core_in_reset_sync.stage_first === 1'b1)
        in_reset_capture = number;
      if (in_reset_rise < 0 && core_in_reset === 1'b1)
        in_reset_rise = number;
      if (in_reset_rise >= 0 && in_reset_fall < 0 && core_in_reset === 1'b0)
        in_reset_fall = number;
      if (rise_time > 0 && $time > rise_time + core_reset_fabric_delay && fabric_release_capture < 0
          && u_core_reset_in_fabric.stage_first === 1'b1)
        fabric_release_capture = number;
      if (acknowledge_seen_fall < 0 && last_acknowledge_seen === 1'b1 && u_ahb_slave.acknowledge_seen === 1'b0)
        acknowledge_seen_fall = number;
      while (fabric_masked.size() <= number)
        fabric_masked.push_back(1'b0);
      fabric_masked[number] = (fabric_mask === 1'b1);
    end
    last_acknowledge_seen = u_ahb_slave.acknowledge_seen;
  end

  // Resolution tally: the edges after the fall that capture the fall (a), the release (b) and the
  // cleared toggle (c), the cycle in which that toggle shows (after edge c + 2 with three stages),
  // and the cycles in which the mask is high. The stepping must have its mask high in that cycle.
  integer resolution_cases [string];
  integer resolution_faults [string];
  integer least_lead = 1000;
  integer least_trail = 1000;
  string  least_lead_case;
  string  least_trail_case;

  function automatic string edge_name(input integer offset);
    return (offset < 0) ? $sformatf("a-%0d", -offset) : $sformatf("a+%0d", offset);
  endfunction

  function automatic string mask_span(ref bit masked [$], input integer origin);
    integer first;
    integer last;
    first = -1;
    last = -1;
    foreach (masked[index])
      if (masked[index]) begin
        if (first < 0)
          first = index;
        last = index;
      end
    if (first < 0)
      return "never";
    return {edge_name(first - origin), "..", edge_name(last - origin)};
  endfunction

  task automatic tally_resolution;
    integer capture;
    integer release_edge;
    integer toggle_edge;
    integer shown;
    integer lead;
    integer trail;
    string key;
    time clear_time;
    bit masked [$];
    if (case_kind == FABRIC_RESET) begin
      capture = flush_capture;
      release_edge = release_capture;
      shown = seen_fall - 1;
      masked = core_masked;
      clear_time = toggle_clear_time;
      toggle_edge = (clear_time > 0) ? edges_after(core_edges, fall_time, clear_time + request_delay) + 1 : -1;
    end else begin
      capture = in_reset_capture;
      release_edge = fabric_release_capture;
      shown = acknowledge_seen_fall - 1;
      masked = fabric_masked;
      clear_time = acknowledge_clear_time;
      toggle_edge = (clear_time > 0) ? edges_after(fabric_edges, fall_time, clear_time + acknowledge_delay) + 1 : -1;
    end
    if (toggle_edge < 0 || capture < 0 || release_edge < 0 || shown < 0) begin
      key = "no cleared toggle";
    end else begin
      lead = 0;
      while (shown - lead - 1 >= 0 && shown - lead - 1 < masked.size() && masked[shown - lead - 1])
        lead++;
      trail = 0;
      while (shown + trail + 1 < masked.size() && masked[shown + trail + 1])
        trail++;
      if (shown >= masked.size() || !masked[shown]) begin
        lead = -1;
        trail = -1;
`ifdef MASKED_HANDSHAKE
        fault(case_kind == FABRIC_RESET ? "mask misses the toggle" : "held core_in_reset misses the acknowledge",
              $sformatf("the cleared toggle shows after edge %s, the mask is high at %s", edge_name(shown - capture),
                        mask_span(masked, capture)));
`endif
      end
      key = $sformatf("c-a=%0d b-a=%0d shown=%s mask=%s", toggle_edge - capture, release_edge - capture,
                      edge_name(shown - capture), mask_span(masked, capture));
      if (lead < least_lead) begin
        least_lead = lead;
        least_lead_case = $sformatf("case=%0d %s (%s)", case_index, case_text, key);
      end
      if (trail < least_trail) begin
        least_trail = trail;
        least_trail_case = $sformatf("case=%0d %s (%s)", case_index, case_text, key);
      end
    end
    key = {(case_kind == FABRIC_RESET) ? "fabric reset, " : "core reset, ", key};
    if (resolution_cases.exists(key)) begin
      resolution_cases[key]++;
      resolution_faults[key] += (case_faults > 0);
    end else begin
      resolution_cases[key] = 1;
      resolution_faults[key] = (case_faults > 0);
    end
  endtask

  // Trace of one case, for a rerun of a faulty case
  always @(posedge clk_core)
    if (trace && case_live)
      #1 $display("TRACE %8.3f core   pins=%b%b flush=%b fsync=%b rin_core=%b req_core=%b req_sync=%b%b seen=%b new=%b access=%b copy=%03h ack=%b",
                   ($time - case_start) / 1000.0, rst_core_pin, rst_fabric_pin, flush, u_flush_sync.stage_first,
                   u_fabric_reset_in_core.stage_first, request_toggle_core, u_register_file.u_request_sync.stage_first,
                   u_register_file.u_request_sync.stage_second, u_register_file.request_seen, u_register_file.request_new,
                   u_register_file.access, u_register_file.access_address, acknowledge_toggle);

  always @(posedge clk_fabric)
    if (trace && case_live)
      #1 $display("TRACE %8.3f fabric pins=%b%b rst=%b stream=%b in_reset=%b insync=%b req=%b ack_fabric=%b ack_sync=%b%b ack_seen=%b state=%0d ready=%b resp=%b rdata=%08h",
                   ($time - case_start) / 1000.0, rst_core_pin, rst_fabric_pin, fabric_rst_n, stream_rst_n, core_in_reset,
                   u_core_in_reset_sync.stage_first, request_toggle, acknowledge_toggle_fabric,
                   u_ahb_slave.u_acknowledge_sync.stage_first, u_ahb_slave.u_acknowledge_sync.stage_second,
                   u_ahb_slave.acknowledge_seen, u_ahb_slave.state, ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // Bus cycles. A transfer starts just after a fabric edge, and returns in the last cycle of its
  // data phase, so that the next address phase can overlap it.
  integer master_request;
  bit hung;

  function automatic bit core_address(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word == 10'h000 || word == 10'h001 || word[9:2] == 8'h01 || word[9:2] == 8'h02 || word == 10'h00C
`ifdef STALL_COUNTERS
           || word[9:2] == 8'h04
`endif
           || word[9:5] == 5'b00010;
  endfunction

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic error, output logic [31:0] read_data);
    integer request;
    integer waited;
    request = -1;
    if (core_address(address)) begin
      requests.push_back('{address: address, write: write, data: data, sent: 1'b0, done: 1'b0, aborted: 1'b0,
                           read_value: 32'h0});
      request = requests.size() - 1;
    end
    master_request = request;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < HANG_CYCLES) begin
      @(posedge clk_fabric);
      #1;
      waited++;
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (waited >= HANG_CYCLES) begin
      fault("hang", $sformatf("no response to 0x%03h in %0d fabric cycles", address, HANG_CYCLES));
      hung = 1'b1;
      error = 1'bx;
    end
    master_request = -1;
    if (request >= 0 && !hung)
      check_response(request, error, read_data);
  endtask

  task automatic check_response(input integer request, input logic error, input logic [31:0] read_data);
    if (error === 1'b1) begin
      if (case_kind == FABRIC_RESET)
        fault("error response", $sformatf("0x%03h ends with ERROR, and no core reset came", requests[request].address));
    end else if (!requests[request].done) begin
      fault("okay without access", $sformatf("%s 0x%03h ends with OKAY (data 0x%08h) and the core never carried it out",
                                             requests[request].write ? "write" : "read", requests[request].address, read_data));
    end else if (!requests[request].write && read_data !== requests[request].read_value) begin
      fault("stale read data", $sformatf("read 0x%03h ends with OKAY and 0x%08h, and the core read 0x%08h",
                                         requests[request].address, read_data, requests[request].read_value));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    logic [31:0] read_data;
    ahb_transfer(address, 1'b1, data, error, read_data);
  endtask

  task automatic read_register(input logic [11:0] address);
    logic error;
    logic [31:0] read_data;
    ahb_transfer(address, 1'b0, 32'h0, error, read_data);
  endtask

  task automatic wait_fabric_edge(input integer number);
    while (fabric_edge_count < number)
      @(posedge clk_fabric);
    #1;
  endtask

  task automatic pulse_events(input logic [3:0] errors, input logic [3:0] stalls, input integer cycles);
    @(posedge clk_core);
    #1;
    error_event = errors;
    stall_event = stalls;
    repeat (cycles) @(posedge clk_core);
    #1;
    error_event = 4'd0;
    stall_event = 4'd0;
  endtask

  // The access before the one in flight changes state when it is repeated
  integer previous_kinds;

  task automatic previous_access(input integer kind);
    case (kind)
      0: write_register(ERROR_COUNT, 32'h0);
      1: write_register(STATUS, 32'hF);
      default: read_register(STALL_COUNT);
    endcase
  endtask

  task automatic prime(input integer previous);
    wait_fabric_edge(RELEASE_EDGE + 5);
    if (case_kind == CORE_RESET) begin
      write_register(REMAP + 12, REMAP_3_VALUE);
      write_register(REMAP + 20, REMAP_5_VALUE);
      read_register(REMAP + 12);
    end else begin
      pulse_events(4'b0011, 4'b0001, 3);
      previous_access(previous);
      pulse_events(4'b0011, 4'b0001, 2);
    end
    if (fabric_edge_count >= ACCESS_EDGE - 1)
      fault("bench timing", $sformatf("priming ends at fabric edge %0d", fabric_edge_count));
  endtask

  // Fabric reset: the master is reset with the slave and starts again in the first cycle after
  // the release
  task automatic master_fabric_case(input integer previous);
    fork
      begin
        prime(previous);
        wait_fabric_edge(ACCESS_EDGE);
        write_register(REMAP + 20, REMAP_5_VALUE);
        forever @(posedge clk_fabric);
      end
      begin
        wait (case_live && fall_time > 0 && fabric_rst_n === 1'b0);
      end
    join_any
    disable fork;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (master_request >= 0)
      requests[master_request].aborted = 1'b1;
    master_request = -1;
    wait (fabric_rst_n === 1'b1);
    #1;
    if (fabric_edges.size() == 0 || fabric_edges[fabric_edges.size() - 1] != $time - 1)
      fault("bench timing", "the first access after the release does not start in the first cycle");
    write_register(REMAP + 28, REMAP_7_VALUE);
    read_register(REMAP + 28);
    read_register(REMAP + 20);
    read_register(ERROR_COUNT);
    read_register(STATUS);
  endtask

  // Core reset: the master goes on, and after the pin rises it repeats a write until one ends
  // with OKAY. The retries come every second cycle, so two offsets find the first cycle in which
  // the slave takes the write.
  integer tries;

  task automatic master_core_case(input integer retry_offset);
    logic error;
    logic [31:0] read_data;
    prime(0);
    wait_fabric_edge(ACCESS_EDGE);
    read_register(REMAP + 20);
    wait (pulse_done);
    repeat (1 + retry_offset) @(posedge clk_fabric);
    #1;
    tries = 0;
    error = 1'b1;
    while (error !== 1'b0 && tries < RETRY_LIMIT && !hung) begin
      ahb_transfer(REMAP + 28, 1'b1, REMAP_7_VALUE, error, read_data);
      tries++;
    end
    if (error !== 1'b0 && !hung)
      fault("no recovery", $sformatf("every one of %0d writes after the core reset ends with ERROR", tries));
    read_register(REMAP + 28);
    read_register(REMAP + 20);
    read_register(STATUS);
  endtask

  // Phase of the access at the fall
  function automatic string access_phase();
    if (u_register_file.access === 1'b1)
      return "access cycle";
    if (u_register_file.request_new === 1'b1)
      return "copy cycle";
    if (request_toggle !== u_register_file.request_seen)
      return "request crossing";
    if (acknowledge_toggle !== u_ahb_slave.acknowledge_seen)
      return "acknowledge crossing";
    if (ahb_hreadyout !== 1'b1)
      return (u_ahb_slave.core_started === 1'b1) ? "request crossing" : "address phase";
    return $sformatf("idle, toggles at %b", request_toggle);
  endfunction

  // End of case
  task automatic check_case;
    for (int lane = 0; lane < 4; lane++) begin
      if (u_register_file.error_count[lane] !== model_error_count[lane])
        fault("register", $sformatf("ERROR_COUNT_%0d is %0d, model %0d", lane, u_register_file.error_count[lane],
                                    model_error_count[lane]));
`ifdef STALL_COUNTERS
      if (u_register_file.stall_count[lane] !== model_stall_count[lane])
        fault("register", $sformatf("STALL_COUNT_%0d is %0d, model %0d", lane, u_register_file.stall_count[lane],
                                    model_stall_count[lane]));
`endif
      if (windows[24 * lane +: 24] !== model_window[lane])
        fault("register", $sformatf("WINDOW_%0d is 0x%06h, model 0x%06h", lane, windows[24 * lane +: 24], model_window[lane]));
    end
    if (u_register_file.lane_error !== model_lane_error)
      fault("register", $sformatf("LANE_ERROR is 0x%h, model 0x%h", u_register_file.lane_error, model_lane_error));
    if (offset_drain !== model_drain)
      fault("register", "OFFSET_DRAIN differs from the model");
    for (int entry = 0; entry < 32; entry++)
      if (remap_table[17 * entry +: 17] !== model_remap[entry])
        fault("register", $sformatf("REMAP_%0d is 0x%05h, model 0x%05h", entry, remap_table[17 * entry +: 17], model_remap[entry]));
    if (request_toggle !== u_register_file.request_seen || acknowledge_toggle !== request_toggle
        || u_ahb_slave.acknowledge_seen !== acknowledge_toggle || ahb_hreadyout !== 1'b1)
      fault("handshake", $sformatf("not at rest: request %b, request_seen %b, acknowledge %b, acknowledge_seen %b, ready %b",
                                   request_toggle, u_register_file.request_seen, acknowledge_toggle,
                                   u_ahb_slave.acknowledge_seen, ahb_hreadyout));
  endtask

  task automatic set_delays(input profile_t profile);
    if (case_kind == FABRIC_RESET) begin
      fabric_reset_delay = profile.own;
      fabric_reset_core_delay = profile.other;
      core_reset_delay = 0;
      core_reset_fabric_delay = 0;
      request_sync_skew = profile.sync_skew;
      acknowledge_sync_skew = 0;
    end else begin
      core_reset_delay = profile.own;
      core_reset_fabric_delay = profile.other;
      fabric_reset_delay = 0;
      fabric_reset_core_delay = 0;
      request_sync_skew = 0;
      acknowledge_sync_skew = profile.sync_skew;
    end
    request_delay = profile.request;
    acknowledge_delay = profile.acknowledge;
  endtask

  task automatic run_case(input integer kind, input profile_t profile, input integer pulse, input integer phase,
                          input integer fall, input integer variant);
    string profile_text;
    case_kind = kind;
    case_faults = 0;
    first_fault = "";
    hung = 1'b0;
    case_text = $sformatf("reset=%s fall=%0d pulse=%0d phase=%0d own=%0d other=%0d request=%0d acknowledge=%0d sync_skew=%0d %s=%0d",
                          kind == FABRIC_RESET ? "fabric" : "core", fall, pulse, phase, profile.own, profile.other,
                          profile.request, profile.acknowledge, profile.sync_skew,
                          kind == FABRIC_RESET ? "previous" : "retry", variant);

    // Both pins low long enough to drain every delayed path, then the new delays
    rst_core_pin = 1'b0;
    rst_fabric_pin = 1'b0;
    repeat (2) @(posedge clk_fabric);
    set_delays(profile);
    repeat (2) @(posedge clk_fabric);

    // Clocks restarted with the core edge a phase after a fabric edge
    core_running = 1'b0;
    wait (core_parked);
    @(posedge clk_fabric);
    case_start = $time;
    requests.delete();
    core_edges.delete();
    fabric_edges.delete();
    fabric_edge_count = 0;
    fall_time = 0;
    rise_time = 0;
    pulse_done = 1'b0;
    toggle_clear_time = 0;
    acknowledge_clear_time = 0;
    copy_time = 0;
    copy_request = -1;
    last_core_edge = 0;
    flush_capture = -1;
    release_capture = -1;
    flush_rise = -1;
    flush_fall = -1;
    seen_fall = -1;
    in_reset_capture = -1;
    fabric_release_capture = -1;
    in_reset_rise = -1;
    in_reset_fall = -1;
    acknowledge_seen_fall = -1;
    core_masked.delete();
    fabric_masked.delete();
    model_reset();
    case_live = 1'b1;
    #(phase);
    core_running = 1'b1;

    fork
      begin
        #(case_start + RELEASE_EDGE * fabric_period + 2 - $time);
        rst_core_pin = 1'b1;
        rst_fabric_pin = 1'b1;
        #(case_start + fall - $time);
        fall_phase = access_phase();
        fall_time = $time;
        if (kind == FABRIC_RESET)
          rst_fabric_pin = 1'b0;
        else
          rst_core_pin = 1'b0;
        #(pulse);
        rise_time = $time;
        if (kind == FABRIC_RESET)
          rst_fabric_pin = 1'b1;
        else
          rst_core_pin = 1'b1;
        pulse_done = 1'b1;
      end
      begin
        if (kind == FABRIC_RESET)
          master_fabric_case(variant);
        else
          master_core_case(variant);
        wait (pulse_done);
        repeat (12) @(posedge clk_fabric);
      end
    join

    check_case();
    tally_resolution();
    case_live = 1'b0;
    cases_run++;
    if (phase_cases.exists(fall_phase)) begin
      phase_cases[fall_phase]++;
      phase_faults[fall_phase] += (case_faults > 0);
    end else begin
      phase_cases[fall_phase] = 1;
      phase_faults[fall_phase] = (case_faults > 0);
    end
    profile_text = $sformatf("%s reset, own=%0d other=%0d request=%0d acknowledge=%0d sync_skew=%0d",
                             kind == FABRIC_RESET ? "fabric" : "core", profile.own, profile.other, profile.request,
                             profile.acknowledge, profile.sync_skew);
    if (profile_cases.exists(profile_text)) begin
      profile_cases[profile_text]++;
      profile_faults[profile_text] += (case_faults > 0);
    end else begin
      profile_cases[profile_text] = 1;
      profile_faults[profile_text] = (case_faults > 0);
    end
    if (case_faults > 0) begin
      if (faulty_cases < DETAILED_FAULTS)
        $display("FAULTY case=%0d %s phase_at_fall=\"%s\" first=\"%s\"", case_index, case_text, fall_phase, first_fault);
      faulty_cases++;
    end
  endtask

  // Fall times of one sweep point: the grid and both sides of every crossing
  function automatic void fall_times(input profile_t profile, input integer pulse, input integer phase,
                                     ref integer times [$]);
    integer low;
    integer high;
    integer sums [$];
    integer paths [$];
    integer edge_time;
    integer crossing;
    low = ACCESS_EDGE * fabric_period - fabric_period + 2;
    high = ACCESS_EDGE * fabric_period + WINDOW_AFTER;
    times.delete();
    for (integer moment = low; moment <= high; moment += 50)
      times.push_back(moment);
    paths = '{profile.own, profile.other};
    foreach (paths[index]) begin
      sums.push_back(paths[index]);
      sums.push_back(paths[index] + profile.request);
      sums.push_back(paths[index] + profile.acknowledge);
      sums.push_back(paths[index] + profile.sync_skew);
      sums.push_back(paths[index] + pulse);
    end
    for (integer cycle = 0; cycle * core_period <= high + 60000; cycle++) begin
      for (integer clock = 0; clock < 2; clock++) begin
        edge_time = (clock == 0) ? cycle * fabric_period : phase + cycle * core_period;
        foreach (sums[index]) begin
          crossing = edge_time - sums[index];
          if (crossing - 3 >= low && crossing - 3 <= high)
            times.push_back(crossing - 3);
          if (crossing + 2 >= low && crossing + 2 <= high)
            times.push_back(crossing + 2);
        end
      end
    end
    times.sort();
    times = times.unique();
  endfunction

  // Profiles of path delays, in ps. own is the pin to the reset synchronizer of the reset's own
  // domain (the path to request_flag or acknowledge), other the pin to the synchronizer in the
  // other domain (the path to flush or core_in_reset). Each is swept across a whole period of the
  // clock that samples what it drives. The margin profiles go past a period, to find where the
  // handshake breaks, and are not part of the pass or fail.
  task automatic make_profiles(input integer kind, input bit margin);
    integer sampling;
    integer other_sampling;
    integer values [$];
    sampling = (kind == FABRIC_RESET) ? core_period : fabric_period;
    other_sampling = (kind == FABRIC_RESET) ? fabric_period : core_period;
    profiles.delete();
    if (margin) begin
      values = '{(sampling * 5 / 40) * 10, (sampling * 6 / 40) * 10, (sampling * 7 / 40) * 10, (sampling * 8 / 40) * 10,
                 (sampling * 10 / 40) * 10};
      foreach (values[index]) begin
        if (kind == FABRIC_RESET)
          profiles.push_back('{own: 0, other: 0, request: values[index], acknowledge: 100, sync_skew: 0});
        else
          profiles.push_back('{own: 0, other: 0, request: 100, acknowledge: values[index], sync_skew: 0});
        profiles.push_back('{own: 0, other: values[index], request: 100, acknowledge: 100, sync_skew: 0});
      end
      return;
    end
    profiles.push_back('{own: 0, other: 0, request: 100, acknowledge: 100, sync_skew: 0});
    values = '{1000, (sampling / 20) * 10, sampling - 100};
    foreach (values[index]) begin
      if (kind == FABRIC_RESET)
        profiles.push_back('{own: 0, other: 0, request: values[index], acknowledge: 100, sync_skew: 0});
      else
        profiles.push_back('{own: 0, other: 0, request: 100, acknowledge: values[index], sync_skew: 0});
      profiles.push_back('{own: values[index], other: 0, request: 100, acknowledge: 100, sync_skew: 0});
      profiles.push_back('{own: 0, other: values[index], request: 100, acknowledge: 100, sync_skew: 0});
    end
    profiles.push_back('{own: 0, other: 0, request: other_sampling / 2, acknowledge: other_sampling / 2, sync_skew: 0});
    profiles.push_back('{own: 0, other: 0, request: 100, acknowledge: 100, sync_skew: 200});
    profiles.push_back('{own: 500, other: 0, request: 100, acknowledge: 100, sync_skew: 1000});
  endtask

  // Which reset each synchronizer takes, read off the RTL before the sweep
  task automatic find_synchronizer_resets;
    request_sync_on_handshake = 1'b0;
    acknowledge_sync_on_handshake = 1'b0;
    core_running = 1'b1;
    rst_core_pin = 1'b1;
    rst_fabric_pin = 1'b0;
    repeat (6) @(posedge clk_fabric);
    request_sync_on_handshake = (u_register_file.u_request_sync.rst_n === 1'b0);
    rst_core_pin = 1'b0;
    rst_fabric_pin = 1'b1;
    repeat (6) @(posedge clk_fabric);
    acknowledge_sync_on_handshake = (u_ahb_slave.u_acknowledge_sync.rst_n === 1'b0);
    rst_core_pin = 1'b0;
    rst_fabric_pin = 1'b0;
    repeat (2) @(posedge clk_fabric);
    $display("FIGURE request_synchronizer_reset %s", request_sync_on_handshake ? "core_handshake_rst_n" : "core_rst_n");
    $display("FIGURE acknowledge_synchronizer_reset %s", acknowledge_sync_on_handshake ? "stream_rst_n" : "fabric_rst_n");
  endtask

  initial begin
    integer slices;
    integer slice;
    integer only;
    integer limit;
    string reset_name;
    integer kinds [$];
    integer times [$];
    integer variants;
    bit margin;

    slices = 1;
    slice = 0;
    only = -1;
    limit = -1;
    reset_name = "both";
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("fabric_period=%d", fabric_period));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("slice=%d", slice));
    void'($value$plusargs("case=%d", only));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("reset=%s", reset_name));
    trace = $test$plusargs("trace");
    margin = $test$plusargs("margin");
`ifdef STALL_COUNTERS
    previous_kinds = 3;
`else
    previous_kinds = 2;
`endif
    if (reset_name == "fabric")
      kinds = '{FABRIC_RESET};
    else if (reset_name == "core")
      kinds = '{CORE_RESET};
    else
      kinds = '{FABRIC_RESET, CORE_RESET};

    case_live = 1'b0;
    model_reset();
    find_synchronizer_resets();

    case_index = 0;
    foreach (kinds[kind_index]) begin
      make_profiles(kinds[kind_index], margin);
      variants = (kinds[kind_index] == CORE_RESET) ? 2 : 1;
      foreach (profiles[profile_index])
        foreach (pulse_lengths[pulse_index])
          foreach (clock_phases[phase_index]) begin
            if (margin && pulse_lengths[pulse_index] > 3500)
              continue;
            fall_times(profiles[profile_index], pulse_lengths[pulse_index], clock_phases[phase_index], times);
            for (integer variant = 0; variant < variants; variant++)
              foreach (times[time_index]) begin
                if ((only < 0 && case_index % slices == slice) || only == case_index)
                  if (limit < 0 || cases_run < limit)
                    run_case(kinds[kind_index], profiles[profile_index], pulse_lengths[pulse_index],
                             clock_phases[phase_index], times[time_index],
                             (kinds[kind_index] == CORE_RESET) ? variant : case_index % previous_kinds);
                case_index++;
              end
          end
    end

    $display("FIGURE sweep %s core_period=%0d fabric_period=%0d slice=%0d/%0d", margin ? "margin" : "main", core_period,
             fabric_period, slice, slices);
    $display("FIGURE cases_enumerated %0d", case_index);
    $display("FIGURE cases_run %0d", cases_run);
    $display("FIGURE faulty_cases %0d", faulty_cases);
    $display("FIGURE faults %0d", faults_total);
    foreach (fault_kinds[kind])
      $display("FIGURE fault_kind \"%s\" %0d", kind, fault_kinds[kind]);
    foreach (phase_cases[phase])
      $display("FIGURE phase \"%s\" %0d cases %0d faulty", phase, phase_cases[phase], phase_faults[phase]);
    foreach (profile_cases[key])
      $display("FIGURE profile \"%s\" %0d cases %0d faulty", key, profile_cases[key], profile_faults[key]);
    foreach (resolution_cases[key])
      $display("FIGURE resolution \"%s\" %0d cases %0d faulty", key, resolution_cases[key], resolution_faults[key]);
    $display("FIGURE least_lead %0d %s", least_lead, least_lead_case);
    $display("FIGURE least_trail %0d %s", least_trail, least_trail_case);
    $display("HANDSHAKE %s", faulty_cases == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
