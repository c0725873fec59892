// Fabric reset stepped through a core-register access on a routed netlist with slow-corner delays
`timescale 1ns/1ps

module reset_timing_tb;

  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] ERROR_COUNT = 12'h020;
  localparam [11:0] STALL_COUNT = 12'h040;
  localparam [1:0] HTRANS_IDLE = 2'd0;
  localparam [1:0] HTRANS_NONSEQ = 2'd2;
  localparam integer FABRIC_PERIOD_PS = 10000;
  localparam integer FABRIC_PHASE_PS = 3700;
  localparam integer WAIT_LIMIT = 100;
  localparam integer SETTLE_CYCLES = 30;

  // Register contents loaded before each trial. The register that the
  // reset meets holds all ones, so that any split of its bits shows.
  localparam [15:0] REPEAT_VALUE = 16'h0110;
  localparam [15:0] TARGET_VALUE = 16'hFFFF;
  localparam [15:0] OTHER_VALUE [0:3] = '{16'h0110, 16'hFFFF, 16'h0220, 16'h0330};
  localparam [3:0] LANE_ERROR_VALUE = 4'hF;

  // Ports
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire s_axis_tready;
  wire offset_ready;
  wire [255:0] pix_data;
  wire pix_valid;
  wire pix_last;
  wire [7:0] scan_out;

  care_area_decompressor dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .s_axis_tdata(64'h0),
    .s_axis_tdest(2'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .offset_data(16'h0),
    .offset_valid(1'b0),
    .offset_ready(offset_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_last(pix_last),
    .pix_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Register values forced in, and read from the flops
  logic [15:0] preload_error_count [0:3];
  logic [15:0] preload_stall_count [0:3];
  logic [3:0] preload_lane_error;
  logic [15:0] peek_error_count [0:3];
  logic [15:0] peek_stall_count [0:3];
  logic [3:0] peek_lane_error;

  `include "registers.svh"

  // Settings
  integer core_period_ps;
  integer pattern_ps;
  string window;
  string previous;
  string target;
  longint first_ps;
  integer step_ps;
  integer steps;
  integer pulse_ps;
  logic has_stall;

  initial begin
    core_period_ps = 7000;
    window = "probe";
    previous = "error";
    target = "error";
    first_ps = 0;
    step_ps = 20;
    steps = 1;
    pulse_ps = 50000;
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("previous=%s", previous));
    void'($value$plusargs("target=%s", target));
    void'($value$plusargs("first_ps=%d", first_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("pulse_ps=%d", pulse_ps));
`ifdef RESET_TIMING_STALL_COUNTERS
    has_stall = 1'b1;
`else
    has_stall = 1'b0;
`endif
    pattern_ps = core_period_ps;
    while (pattern_ps % FABRIC_PERIOD_PS != 0)
      pattern_ps = pattern_ps + core_period_ps;

    // Clocks, at a fixed phase
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever #(core_period_ps / 2000.0) clk_core = ~clk_core;
      begin
        #(FABRIC_PHASE_PS / 1000.0);
        clk_fabric = 1'b1;
        forever #(FABRIC_PERIOD_PS / 2000.0) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Edge times
  longint access_clock_ps;
  longint access_rise_ps;
  longint access_reset_ps;
  longint fabric_reset_fall_ps;
  always @(posedge dut.\u_register_file.access$_DFF_PN0_ .CLK) access_clock_ps = now_ps();
  always @(posedge dut.\u_register_file.access ) access_rise_ps = now_ps();
  always @(negedge dut.\u_register_file.access$_DFF_PN0_ .RESET_B) access_reset_ps = now_ps();
  always @(negedge rst_fabric_n) fabric_reset_fall_ps = now_ps();

  // Port edge that clocked the access flop's last rise
  longint last_core_edge_ps [$];
  always @(posedge clk_core) begin
    last_core_edge_ps.push_back(now_ps());
    if (last_core_edge_ps.size() > 4)
      void'(last_core_edge_ps.pop_front());
  end

  longint access_port_edge_ps;
  longint access_leaf_edge_ps;
  always @(posedge dut.\u_register_file.access ) begin
    access_leaf_edge_ps = access_clock_ps;
    access_port_edge_ps = -1;
    foreach (last_core_edge_ps[index])
      if (last_core_edge_ps[index] <= access_clock_ps)
        access_port_edge_ps = last_core_edge_ps[index];
  end

  // AHB-Lite master, one transfer at a time. A fabric reset in the data
  // phase raises HREADYOUT and so ends the transfer.
  integer core_accesses;
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic done);
    integer waits;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits = waits + 1;
    end while (!ahb_hreadyout && waits < WAIT_LIMIT);
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits = waits + 1;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    done = ahb_hreadyout === 1'b1;
    if (address < 12'h800)
      core_accesses = core_accesses + 1;
  endtask

  // Trial state
  integer faults;
  integer invalid;
  integer trial_index;
  string trial_notes;
  logic trial_fault;
  logic trial_invalid;

  task automatic note(input string text);
    trial_notes = {trial_notes, " ", text};
  endtask

  task automatic set_invalid(input string text);
    trial_invalid = 1'b1;
    note({"invalid:", text});
  endtask

  task automatic set_fault(input string text);
    trial_fault = 1'b1;
    note(text);
  endtask

  // Loads every counter and the lane errors over one core edge
  task automatic load_registers;
    @(negedge clk_core);
    force_registers();
    @(negedge clk_core);
    release_registers();
    @(negedge clk_core);
    peek_registers();
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      if (peek_error_count[lane] !== preload_error_count[lane])
        set_invalid($sformatf("load_error_count%0d=%h", lane, peek_error_count[lane]));
      if (has_stall && peek_stall_count[lane] !== preload_stall_count[lane])
        set_invalid($sformatf("load_stall_count%0d=%h", lane, peek_stall_count[lane]));
    end
    if (peek_lane_error !== preload_lane_error)
      set_invalid($sformatf("load_lane_error=%h", peek_lane_error));
  endtask

  // Waits for the fabric edge at which both clocks repeat their pattern
  task automatic align;
    do @(posedge clk_fabric); while ((now_ps() - FABRIC_PHASE_PS) % pattern_ps != 0);
  endtask

  // Both resets, then one read, so that every trial starts with the same
  // toggle values as one that follows a read-back
  task automatic reset_both;
    logic [31:0] data;
    logic error;
    logic done;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fabric);
    core_accesses = 0;
    ahb_transfer(1'b0, ERROR_COUNT + 12, 32'h0, data, error, done);
  endtask

  // Address and value of the access before the reset and of the one it meets
  function automatic logic [11:0] address_of(input string kind, input integer lane);
    case (kind)
      "status": return STATUS;
      "stall": return STALL_COUNT + 4 * lane;
      default: return ERROR_COUNT + 4 * lane;
    endcase
  endfunction

  function automatic logic write_of(input string kind);
    return kind != "stall";
  endfunction

  // The access before: carried out whole, then its register loaded again so
  // that a repeat would show
  longint previous_access_ps;
  task automatic previous_access;
    logic [31:0] data;
    logic error;
    logic done;
    if (core_accesses % 2 != 0)
      ahb_transfer(1'b0, ERROR_COUNT + 12, 32'h0, data, error, done);
    access_rise_ps = -1;
    ahb_transfer(write_of(previous), address_of(previous, 0), 32'h0000_0001, data, error, done);
    previous_access_ps = access_rise_ps;
    if (!done || error)
      set_invalid("previous_access_response");
    peek_registers();
    case (previous)
      "status": begin
        if (peek_lane_error !== (preload_lane_error & 4'hE))
          set_invalid($sformatf("previous_status=%h", peek_lane_error));
        preload_lane_error = LANE_ERROR_VALUE;
      end
      "stall": begin
        if (peek_stall_count[0] !== 16'h0 || data[15:0] !== preload_stall_count[0])
          set_invalid($sformatf("previous_stall=%h/%h", peek_stall_count[0], data[15:0]));
        preload_stall_count[0] = REPEAT_VALUE;
      end
      default: begin
        if (peek_error_count[0] !== 16'h0)
          set_invalid($sformatf("previous_error=%h", peek_error_count[0]));
        preload_error_count[0] = REPEAT_VALUE;
      end
    endcase
    load_registers();
  endtask

  // Reads back every register that the trial touched. The register of the
  // access that the reset meets may hold its old or its new value, whole.
  // Any other register keeps what was loaded, and the value that a repeat
  // of the access before would leave is named as such.
  task automatic check_register(input string name, input logic [11:0] address, input logic [15:0] old_value,
                                input logic [15:0] new_value, input logic [15:0] repeat_value, input logic [15:0] mask);
    logic [31:0] data;
    logic error;
    logic done;
    logic [15:0] value;
    ahb_transfer(1'b0, address, 32'h0, data, error, done);
    value = data[15:0] & mask;
    if (!done || error)
      set_fault($sformatf("%s:no_response", name));
    else if (value === (old_value & mask)) begin
      if (old_value !== new_value)
        note($sformatf("%s=old", name));
    end else if (value === (new_value & mask))
      note($sformatf("%s=new", name));
    else if (value === (repeat_value & mask))
      set_fault($sformatf("%s:repeated=%h", name, value));
    else if (old_value !== new_value)
      set_fault($sformatf("%s:half=%h old=%h new=%h", name, value, old_value & mask, new_value & mask));
    else
      set_fault($sformatf("%s:changed=%h loaded=%h", name, value, old_value & mask));
  endtask

  task automatic read_back(input logic [15:0] target_old, input logic [15:0] target_new);
    string name;
    logic [15:0] loaded;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      name = $sformatf("ERROR_COUNT_%0d", lane);
      loaded = preload_error_count[lane];
      if (window != "idle" && target == "error" && lane == 1)
        check_register(name, ERROR_COUNT + 4 * lane, target_old, target_new, target_new, 16'hFFFF);
      else
        check_register(name, ERROR_COUNT + 4 * lane, loaded, loaded, (previous == "error" && lane == 0) ? 16'h0 : loaded,
                       16'hFFFF);
    end
    if (has_stall)
      for (int lane = 0; lane < 4; lane = lane + 1) begin
        name = $sformatf("STALL_COUNT_%0d", lane);
        loaded = preload_stall_count[lane];
        if (window != "idle" && target == "stall" && lane == 1)
          check_register(name, STALL_COUNT + 4 * lane, target_old, target_new, target_new, 16'hFFFF);
        else
          check_register(name, STALL_COUNT + 4 * lane, loaded, loaded, (previous == "stall" && lane == 0) ? 16'h0 : loaded,
                         16'hFFFF);
      end
    loaded = {12'h0, preload_lane_error};
    check_register("STATUS", STATUS, loaded, loaded, (previous == "status") ? loaded & 16'hFFFE : loaded, 16'h000F);
  endtask

  // Both ends of each toggle, once the reset is over
  task automatic check_handshake;
    logic request_flag;
    logic request_seen;
    logic acknowledge;
    logic acknowledge_seen;
    request_flag = dut.\u_ahb_slave.request_flag ;
    request_seen = dut.\u_register_file.request_seen ;
    acknowledge = dut.\u_register_file.acknowledge ;
    acknowledge_seen = dut.\u_ahb_slave.acknowledge_seen ;
    if (request_flag !== request_seen)
      set_fault($sformatf("request:flag=%b,seen=%b", request_flag, request_seen));
    if (acknowledge !== acknowledge_seen)
      set_fault($sformatf("acknowledge:%b,seen=%b", acknowledge, acknowledge_seen));
  endtask

  // One trial: load, the access before, then the access that the reset
  // meets (or an idle handshake), the reset, and the read-back
  task automatic run_trial(input longint offset_ps, input logic apply_reset);
    longint reference_ps;
    longint previous_offset_ps;
    longint target_rise_ps;
    logic [15:0] target_old;
    logic [15:0] target_new;
    logic [31:0] data;
    logic error;
    logic done;
    logic request_flag;
    logic acknowledge_seen;
    trial_notes = "";
    trial_fault = 1'b0;
    trial_invalid = 1'b0;

    align();
    reference_ps = now_ps();
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      preload_error_count[lane] = OTHER_VALUE[lane];
      preload_stall_count[lane] = OTHER_VALUE[lane] ^ 16'h0440;
    end
    preload_error_count[1] = TARGET_VALUE;
    preload_stall_count[1] = TARGET_VALUE;
    preload_lane_error = LANE_ERROR_VALUE;
    load_registers();
    previous_access();
    previous_offset_ps = previous_access_ps - reference_ps;
    target_old = TARGET_VALUE;
    target_new = 16'h0000;

    align();
    reference_ps = now_ps();
    access_rise_ps = -1;
    access_port_edge_ps = -1;
    request_flag = dut.\u_ahb_slave.request_flag ;
    acknowledge_seen = dut.\u_ahb_slave.acknowledge_seen ;
    if (window == "idle" && (request_flag !== 1'b1 || acknowledge_seen !== 1'b1))
      set_invalid($sformatf("idle_toggles=%b%b", request_flag, acknowledge_seen));
    fork
      if (window != "idle")
        ahb_transfer(write_of(target), address_of(target, 1), 32'h0000_0110, data, error, done);
      if (apply_reset) begin
        #((offset_ps) / 1000.0);
        rst_fabric_n = 1'b0;
        #(pulse_ps / 1000.0);
        rst_fabric_n = 1'b1;
      end
    join
    target_rise_ps = access_rise_ps;
    if (window == "probe")
      $display("PROBE copy_edge_ps=%0d access_edge_ps=%0d access_clock_insertion_ps=%0d access_rise_ps=%0d previous_rise_ps=%0d",
               access_port_edge_ps - reference_ps, access_port_edge_ps + core_period_ps - reference_ps,
               access_leaf_edge_ps - access_port_edge_ps, access_rise_ps - reference_ps, previous_offset_ps);
    repeat (SETTLE_CYCLES) @(posedge clk_fabric);
    if (apply_reset)
      core_accesses = 0;

    check_handshake();
    read_back(target_old, target_new);

    if (target_rise_ps >= 0)
      note($sformatf("access_rise_ps=%0d", target_rise_ps - reference_ps));
    if (trial_invalid)
      invalid = invalid + 1;
    else if (trial_fault)
      faults = faults + 1;
    $display("TRIAL %0d window=%s offset_ps=%0d previous_rise_ps=%0d result=%s%s", trial_index, window, offset_ps,
             previous_offset_ps, trial_invalid ? "invalid" : trial_fault ? "fault" : "ok", trial_notes);
  endtask

  initial begin
    faults = 0;
    invalid = 0;
    #1;
    reset_both();

    if (window == "probe") begin
      trial_index = 0;
      run_trial(0, 1'b0);

      // Reset path to the core end of the handshake
      align();
      access_reset_ps = -1;
      #1.0;
      rst_fabric_n = 1'b0;
      #50.0;
      rst_fabric_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk_fabric);
      $display("PROBE access_reset_delay_ps=%0d", access_reset_ps < 0 ? -1 : access_reset_ps - fabric_reset_fall_ps);
    end else begin
      for (trial_index = 0; trial_index < steps; trial_index = trial_index + 1)
        run_trial(first_ps + trial_index * step_ps, 1'b1);
    end
    $display("RESET_TIMING DONE window=%s trials=%0d faults=%0d invalid=%0d", window,
             window == "probe" ? 1 : steps, faults, invalid);
    $finish;
  end

endmodule
