// Self-checking testbench of care_area_decompressor
`timescale 1ns/1ps

module care_area_decompressor_tb;

  localparam integer STREAM_DEPTH = 8192;
  localparam integer EXPECT_DEPTH = 65536;
  localparam integer ROW_DEPTH = 256;
  localparam integer EVENT_DEPTH = 64;
  localparam integer HOLD_DEPTH = 64;
  localparam integer WATCHDOG_CYCLES = 200000;
  localparam integer SATURATION_WATCHDOG_CYCLES = 800000;
  localparam integer GATE_MARGIN = 16;
  localparam integer MISMATCH_LIMIT = 8;

  localparam [11:0] CONTROL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] WINDOW = 12'h010;
  localparam [11:0] ERROR_COUNT = 12'h020;
  localparam [11:0] ROW_COUNT = 12'h030;
  localparam [11:0] STALL_COUNT = 12'h040;
  localparam [11:0] REMAP = 12'h100;
  localparam [11:0] FABRIC_STATUS = 12'h800;
  localparam [11:0] ALIGN_DISCARDS = 12'h804;
  localparam [11:0] OVERLONG_DISCARDS = 12'h808;

  localparam [1:0] HTRANS_IDLE = 2'd0;
  localparam [1:0] HTRANS_BUSY = 2'd1;
  localparam [1:0] HTRANS_NONSEQ = 2'd2;

  // Ports
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic [63:0] s_axis_tdata;
  logic [1:0] s_axis_tdest;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic [15:0] offset_data;
  logic offset_valid;
  wire offset_ready;
  wire [255:0] pix_data;
  wire pix_valid;
  wire pix_last;
  logic pix_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // The only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  care_area_decompressor dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .offset_data(offset_data),
    .offset_valid(offset_valid),
    .offset_ready(offset_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [67:0] stream_mem [0:STREAM_DEPTH-1];
  logic [67:0] major_mem [0:STREAM_DEPTH-1];
  logic [15:0] offset_mem [0:ROW_DEPTH-1];
  logic [31:0] gate_mem [0:ROW_DEPTH-1];
  logic [31:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [31:0] meta_mem [0:31];
  logic [31:0] config_mem [0:35];
  logic [31:0] event_mem [0:2*EVENT_DEPTH-1];
  logic [31:0] resume_mem [0:STREAM_DEPTH];
  logic [31:0] hold_mem [0:2*HOLD_DEPTH-1];
  integer row_pointer [0:ROW_DEPTH-1];


  // Bench state
  string test_name;
  integer stream_beats;
  integer stream_total;
  integer loop_first_beat;
  integer loop_beats;
  integer case_rows;
  integer total_rows;
  integer watchdog_cycles = WATCHDOG_CYCLES;
  logic [31:0] stall_expect [0:3];
  logic stall_exact;
  integer mismatches;
  integer major_beats;
  integer stream_next;
  integer stream_shown;
  integer stream_limit;
  logic stream_run;
  logic stream_major;
  logic stream_gaps;
  integer last_stream_take;
  integer offset_next;
  logic offset_run;
  integer junk_samples;
  integer junk_taken;
  integer gate_open_since;
  integer sample_edge [0:ROW_DEPTH-1];
  integer expect_row;
  integer expect_beat;
  integer rows_done;
  integer rows_started;
  integer beats_taken;
  integer first_beat_cycle;
  integer last_beat_cycle;
  integer row_first_cycle;
  integer row_cycles [0:ROW_DEPTH-1];
  integer row_latency [0:ROW_DEPTH-1];
  logic row_presented;
  logic beats_blocked;
  logic flush_allowed;
  logic flush_zero;
  integer flush_zero_from;
  integer flushed_beats;
  logic [3:0] lane_switched;
  logic hold_pending;
  logic [255:0] hold_data;
  logic hold_last;
  integer rows_since_clear;
  logic [7:0] expect_a [0:8191];
  logic [7:0] expect_b [0:8191];
  logic expect_alternative;
  integer loaded_row;
  logic [31:0] ahb_data;
  logic ahb_error;
  integer ahb_waits;
  integer ahb_address_cycle;
  logic ready_random;
  logic armed;

  // Clocks
  real core_period;
  real fabric_period;
  integer core_cycle;
  integer fabric_cycle;

  initial begin
    core_period = 7.0;
    void'($value$plusargs("period_ns=%f", core_period));
    fabric_period = core_period * 10.0 / 7.0;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(fabric_period * 0.37);
        forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  initial core_cycle = 0;
  initial fabric_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // Failure reporting
  task automatic fail(input string message);
    mismatches = mismatches + 1;
    if (mismatches <= MISMATCH_LIMIT)
      $display("MISMATCH test=%s core_cycle=%0d time=%0t: %s", test_name, core_cycle, $time, message);
    if (mismatches == MISMATCH_LIMIT) begin
      $display("BENCH FAIL %s: %0d mismatches, stopping", test_name, mismatches);
      $error("bench failed");
      $finish;
    end
  endtask

  task automatic finish_run;
    $display("FIGURE cycles %0d", core_cycle);
    if (mismatches != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge clk_core)
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at core cycle %0d", test_name, core_cycle);
      $error("watchdog");
      $finish;
    end

  // Beats past the case's stream repeat its last row, which a case makes a swath of its own
  function automatic integer stream_index(input integer position);
    if (position < stream_beats || loop_beats == 0)
      return position;
    return loop_first_beat + (position - stream_beats) % loop_beats;
  endfunction

  // Rows past the case's last are repeats of it
  function automatic integer case_row(input integer row);
    return (row < case_rows) ? row : case_rows - 1;
  endfunction

  // Code stream source, driven on the falling edge
  always @(posedge clk_fabric) begin
    if (s_axis_tvalid && s_axis_tready) begin
      stream_next = stream_next + 1;
      last_stream_take = fabric_cycle;
    end
  end

  always @(negedge clk_fabric) begin
    logic [67:0] beat;
    integer beats;
    beats = stream_major ? major_beats : stream_total;
    if (!stream_run) begin
      s_axis_tvalid = 1'b0;
    end else if (s_axis_tvalid && stream_shown == stream_next) begin
      // offered and not taken yet
    end else if (stream_next < stream_limit && stream_next < beats
                 && !(stream_gaps && ($urandom % 4) == 0)) begin
      beat = stream_major ? major_mem[stream_next] : stream_mem[stream_index(stream_next)];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat[63:0];
      s_axis_tdest = beat[65:64];
      stream_shown = stream_next;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // Offset source
  function automatic logic gate_open(input integer row);
    logic [31:0] gate;
    gate = gate_mem[case_row(row)];
    gate_open = 1'b1;
    if (gate[23:0] != 0 && stream_next < gate[23:0])
      gate_open = 1'b0;
    if (gate[24] && rows_done < row)
      gate_open = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (offset_valid && offset_ready) begin
      if (junk_samples > 0) begin
        junk_samples = junk_samples - 1;
        junk_taken = junk_taken + 1;
      end else begin
        if (offset_next < ROW_DEPTH)
          sample_edge[offset_next] = core_cycle;
        offset_next = offset_next + 1;
        gate_open_since = -1;
      end
    end
  end

  always @(negedge clk_core) begin
    logic present;
    present = 1'b0;
    if (junk_samples > 0) begin
      present = 1'b1;
      offset_data = 16'h5A5A ^ junk_samples[15:0];
    end else if (offset_run && offset_next < total_rows) begin
      if (!gate_open(offset_next))
        gate_open_since = -1;
      else if (gate_open_since < 0)
        gate_open_since = core_cycle;
      if (gate_open_since >= 0 && (gate_mem[case_row(offset_next)][23:0] == 0 || core_cycle - gate_open_since >= GATE_MARGIN)) begin
        present = 1'b1;
        offset_data = offset_mem[case_row(offset_next)];
      end
    end
    offset_valid = present;
  end

  // Expected rows

  task automatic index_rows;
    integer pointer;
    integer row;
    integer versions;
    pointer = 0;
    for (row = 0; row < total_rows; row = row + 1) begin
      if (expect_mem[pointer][31:16] != 16'hA5A5) begin
        $display("BENCH FAIL %s: expect file out of step at row %0d", test_name, row);
        $error("expect file");
        $finish;
      end
      row_pointer[row] = pointer;
      versions = 1 + expect_mem[pointer][0];
      pointer = pointer + 1;
      repeat (versions * 4) begin
        pointer = pointer + 1 + expect_mem[pointer][15:0];
      end
    end
  endtask

  task automatic load_row(input integer row);
    integer pointer;
    integer version;
    integer lane;
    integer count;
    integer run;
    integer pixel;
    integer stop;
    logic [7:0] region;
    pointer = row_pointer[row];
    expect_alternative = expect_mem[pointer][0];
    pointer = pointer + 1;
    for (version = 0; version <= expect_alternative; version = version + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        count = expect_mem[pointer][15:0];
        pointer = pointer + 1;
        for (run = 0; run < count; run = run + 1) begin
          region = expect_mem[pointer + run][7:0];
          stop = (run + 1 < count) ? expect_mem[pointer + run + 1][27:16] : 2048;
          for (pixel = expect_mem[pointer + run][27:16]; pixel < stop; pixel = pixel + 1) begin
            if (version == 0)
              expect_a[lane * 2048 + pixel] = region;
            else
              expect_b[lane * 2048 + pixel] = region;
          end
        end
        pointer = pointer + count;
      end
    end
    if (!expect_alternative)
      for (pixel = 0; pixel < 8192; pixel = pixel + 1)
        expect_b[pixel] = expect_a[pixel];
    loaded_row = row;
  endtask

  // Output monitor

  task automatic check_beat;
    integer lane;
    integer byte_index;
    integer pixel;
    logic [7:0] got;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic beat_ok;
    string where;
    if (beats_blocked || expect_row >= total_rows) begin
      fail($sformatf("unexpected beat (row %0d beat %0d) data %h last %b", expect_row, expect_beat, pix_data, pix_last));
      return;
    end
    if (expect_beat == 0) begin
      if (loaded_row != case_row(expect_row))
        load_row(case_row(expect_row));
      row_first_cycle = core_cycle;
      rows_started = expect_row + 1;
      if (!expect_alternative)
        lane_switched = 4'b0;
    end
    beat_ok = 1'b1;
    where = "";
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
        pixel = expect_beat * 8 + byte_index;
        got = pix_data[64 * lane + 8 * byte_index +: 8];
        old_value = expect_a[lane * 2048 + pixel];
        new_value = expect_b[lane * 2048 + pixel];
        if (old_value == new_value || lane_switched[lane]) begin
          if (got != new_value) begin
            beat_ok = 1'b0;
            if (where == "")
              where = $sformatf("lane %0d pixel %0d expected %0d got %0d", lane, pixel, new_value, got);
          end
        end else if (got == new_value) begin
          lane_switched[lane] = 1'b1;
        end else if (got != old_value) begin
          beat_ok = 1'b0;
          if (where == "")
            where = $sformatf("lane %0d pixel %0d expected %0d or %0d got %0d", lane, pixel, old_value, new_value, got);
        end
      end
    end
    if (flush_allowed) begin
      if (flush_zero_from >= 0 && expect_beat >= flush_zero_from && pix_data != 256'b0)
        fail($sformatf("row %0d beat %0d: data after the fabric reset, expected region 0 from beat %0d", expect_row, expect_beat, flush_zero_from));
      else if (flush_zero || !beat_ok) begin
        if (pix_data != 256'b0)
          fail($sformatf("row %0d beat %0d after a fabric reset: neither the expected beat nor region 0 (%s)", expect_row, expect_beat, where));
        flush_zero = 1'b1;
      end
      if (flush_zero)
        flushed_beats = flushed_beats + 1;
    end else if (!beat_ok) begin
      fail($sformatf("row %0d beat %0d: %s", expect_row, expect_beat, where));
    end
    if (pix_last != (expect_beat == 255))
      fail($sformatf("row %0d beat %0d: pix_last %b", expect_row, expect_beat, pix_last));
    if (first_beat_cycle < 0)
      first_beat_cycle = core_cycle;
    last_beat_cycle = core_cycle;
    beats_taken = beats_taken + 1;
    if (expect_beat == 255) begin
      if (expect_row < ROW_DEPTH)
        row_cycles[expect_row] = core_cycle - row_first_cycle + 1;
      expect_beat = 0;
      expect_row = expect_row + 1;
      rows_done = rows_done + 1;
      rows_since_clear = rows_since_clear + 1;
      row_presented = 1'b0;
      if (flush_allowed) begin
        flush_allowed = 1'b0;
        flush_zero = 1'b0;
        flush_zero_from = -1;
        beats_blocked = 1'b1;
      end
    end else begin
      expect_beat = expect_beat + 1;
    end
  endtask

  always @(posedge clk_core) begin
    if (!armed) begin
      hold_pending = 1'b0;
    end else if (!rst_core_n) begin
      hold_pending = 1'b0;
      if (pix_valid)
        fail("pix_valid high while rst_core_n is low");
      if (offset_ready)
        fail("offset_ready high while rst_core_n is low");
    end else begin
      if (hold_pending && !(pix_valid && pix_data == hold_data && pix_last == hold_last))
        fail("an offered beat changed or was withdrawn before it was taken");
      if (pix_valid && !row_presented && expect_beat == 0 && !beats_blocked && expect_row < total_rows) begin
        row_presented = 1'b1;
        if (expect_row < ROW_DEPTH && gate_mem[expect_row][25])
          row_latency[expect_row] = core_cycle - 1 - sample_edge[expect_row];
      end
      if (pix_valid && pix_ready)
        check_beat();
      hold_pending = pix_valid && !pix_ready;
      hold_data = pix_data;
      hold_last = pix_last;
    end
  end

  // Output backpressure from a fixed sequence, so that every simulator sees the same stalls
  logic [31:0] ready_lfsr;

  always @(negedge clk_core)
    if (ready_random) begin
      ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
      pix_ready = ready_lfsr[7];
    end

  // Stream side rules
  always @(posedge clk_fabric)
    if (armed && (!rst_fabric_n || !rst_core_n) && s_axis_tready)
      fail("s_axis_tready high while a reset is asserted");

  // AHB-Lite master
  // One process carries out every transfer, and the tasks below only post a request to it.
  // This keeps the simulator from copying the transfer into each of the many call sites.
  localparam integer CHECK_NONE = 0;
  localparam integer CHECK_OKAY = 1;
  localparam integer CHECK_VALUE = 2;
  localparam integer CHECK_ERROR = 3;

  logic ahb_request;
  logic ahb_request_now;
  logic ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0] ahb_request_size;
  logic [1:0] ahb_request_trans;
  integer ahb_request_check;
  logic [31:0] ahb_request_mask;
  integer ahb_wait_limit;

  initial begin
    logic first_error;
    ahb_request = 1'b0;
    ahb_wait_limit = 200;
    forever begin
      wait (ahb_request);
      if (!ahb_request_now)
        @(negedge clk_fabric);
      ahb_hsel = 1'b1;
      ahb_htrans = ahb_request_trans;
      ahb_haddr = ahb_request_address;
      ahb_hwrite = ahb_request_write;
      ahb_hsize = ahb_request_size;
      ahb_address_cycle = fabric_cycle;
      do @(posedge clk_fabric); while (!ahb_hreadyout);
      @(negedge clk_fabric);
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = ahb_request_data;
      ahb_waits = 0;
      first_error = 1'b0;
      forever begin
        @(posedge clk_fabric);
        if (ahb_hreadyout)
          break;
        if (ahb_hresp)
          first_error = 1'b1;
        else if (first_error)
          fail($sformatf("AHB 0x%03h: HRESP fell in the middle of an ERROR response", ahb_request_address));
        ahb_waits = ahb_waits + 1;
        if (ahb_waits > ahb_wait_limit) begin
          fail($sformatf("AHB 0x%03h: no response after %0d wait states", ahb_request_address, ahb_wait_limit));
          break;
        end
      end
      ahb_data = ahb_hrdata;
      ahb_error = ahb_hresp;
      if (ahb_error && !first_error)
        fail($sformatf("AHB 0x%03h: ERROR response of one cycle", ahb_request_address));
      if (!ahb_error && first_error)
        fail($sformatf("AHB 0x%03h: ERROR first cycle without the second", ahb_request_address));
      if (ahb_request_check == CHECK_ERROR && !ahb_error)
        fail($sformatf("AHB %s 0x%03h size %0d: OKAY, expected ERROR", ahb_request_write ? "write" : "read",
                       ahb_request_address, ahb_request_size));
      if ((ahb_request_check == CHECK_OKAY || ahb_request_check == CHECK_VALUE) && ahb_error)
        fail($sformatf("AHB %s 0x%03h: ERROR response", ahb_request_write ? "write" : "read", ahb_request_address));
      if (ahb_request_check == CHECK_VALUE && !ahb_error && (ahb_data & ahb_request_mask) !== (ahb_request_data & ahb_request_mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", ahb_request_address,
                       ahb_data, ahb_request_data, ahb_request_mask));
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_post(input logic now, input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans, input integer check, input logic [31:0] mask);
    ahb_request_now = now;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = data;
    ahb_request_size = size;
    ahb_request_trans = trans;
    ahb_request_check = check;
    ahb_request_mask = mask;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans);
    ahb_post(1'b0, write, address, data, size, trans, CHECK_NONE, 32'h0);
  endtask

  // Starts the address phase at once, for callers that choose its cycle
  task automatic ahb_transfer_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size, input logic [1:0] trans);
    ahb_post(1'b1, write, address, data, size, trans, CHECK_NONE, 32'h0);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_post(1'b0, 1'b1, address, data, 3'd2, HTRANS_NONSEQ, CHECK_OKAY, 32'h0);
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_post(1'b0, 1'b0, address, 32'h0, 3'd2, HTRANS_NONSEQ, CHECK_OKAY, 32'h0);
  endtask

  // Read data is compared inside the master, with the expected value in the request's data
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    ahb_post(1'b0, 1'b0, address, value, 3'd2, HTRANS_NONSEQ, CHECK_VALUE, mask);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    ahb_post(1'b0, write, address, 32'hFFFF_FFFF, size, HTRANS_NONSEQ, CHECK_ERROR, 32'h0);
  endtask

  task automatic expect_error_now(input logic write, input logic [11:0] address, input logic [2:0] size);
    ahb_post(1'b1, write, address, 32'hFFFF_FFFF, size, HTRANS_NONSEQ, CHECK_ERROR, 32'h0);
  endtask

  // Common steps
  task automatic load_case;
    string base;
    integer index;
    base = {"tests/cases/", test_name};
    for (index = 0; index < 32; index = index + 1)
      meta_mem[index] = 32'h0;
    for (index = 0; index < ROW_DEPTH; index = index + 1) begin
      gate_mem[index] = 32'h0;
      offset_mem[index] = 16'h0;
      sample_edge[index] = 0;
      row_cycles[index] = 0;
      row_latency[index] = -1;
    end
    $readmemh({base, ".stream.hex"}, stream_mem);
    $readmemh({base, ".offset.hex"}, offset_mem);
    $readmemh({base, ".gate.hex"}, gate_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    $readmemh({base, ".meta.hex"}, meta_mem);
    $readmemh({base, ".config.hex"}, config_mem);
    $readmemh({base, ".event.hex"}, event_mem);
    stream_beats = meta_mem[0];
    stream_total = stream_beats;
    loop_first_beat = 0;
    loop_beats = 0;
    total_rows = meta_mem[1];
    case_rows = total_rows;
    for (index = 0; index < 4; index = index + 1)
      stall_expect[index] = meta_mem[16 + index];
    stall_exact = meta_mem[20][0];
    if (stream_beats == 0 || total_rows == 0 || stream_beats > STREAM_DEPTH || total_rows > ROW_DEPTH) begin
      $display("BENCH FAIL %s: case files missing or too large", test_name);
      $error("case files");
      $finish;
    end
    index_rows();
  endtask

  task automatic initial_reset;
    mismatches = 0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tdest = 2'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    offset_data = 16'h0;
    offset_valid = 1'b0;
    pix_ready = 1'b0;
    stream_next = 0;
    stream_shown = -1;
    stream_limit = STREAM_DEPTH;
    stream_run = 1'b0;
    stream_major = 1'b0;
    stream_gaps = 1'b0;
    last_stream_take = 0;
    offset_next = 0;
    offset_run = 1'b0;
    junk_samples = 0;
    junk_taken = 0;
    gate_open_since = -1;
    expect_row = 0;
    expect_beat = 0;
    rows_done = 0;
    rows_started = 0;
    beats_taken = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    row_first_cycle = 0;
    row_presented = 1'b0;
    beats_blocked = 1'b0;
    flush_allowed = 1'b0;
    flush_zero = 1'b0;
    flush_zero_from = -1;
    flushed_beats = 0;
    lane_switched = 4'b0;
    hold_pending = 1'b0;
    loaded_row = -1;
    rows_since_clear = 0;
    major_beats = 0;
    ready_random = 1'b0;
    ready_lfsr = 32'h0000_0001;
    void'($value$plusargs("ready_seed=%h", ready_lfsr));
    armed = 1'b0;

    // Both resets fall after time 0, so that every simulator sees the edge.
    #(core_period * 0.2);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (4) @(negedge clk_fabric);
    armed = 1'b1;
    repeat (2) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (6) @(negedge clk_fabric);
  endtask

  task automatic program_config;
    integer index;
    for (index = 0; index < 32; index = index + 1)
      if (config_mem[index] != 32'h0)
        ahb_write(REMAP + 4 * index, config_mem[index]);
    for (index = 0; index < 4; index = index + 1)
      if (config_mem[32 + index] != 32'h0810_0000)
        ahb_write(WINDOW + 4 * index, config_mem[32 + index]);
  endtask

  task automatic start_traffic;
    pix_ready = 1'b1;
    stream_run = 1'b1;
    offset_run = 1'b1;
  endtask

  task automatic wait_rows(input integer rows, input integer limit);
    integer start;
    start = core_cycle;
    while (rows_done < rows && core_cycle - start < limit)
      @(posedge clk_core);
    if (rows_done < rows)
      fail($sformatf("%0d of %0d rows after %0d core cycles", rows_done, rows, limit));
  endtask

  task automatic wait_first_beat(input integer row, input integer limit);
    integer start;
    start = core_cycle;
    while (rows_started <= row && core_cycle - start < limit)
      @(posedge clk_core);
    if (rows_started <= row)
      fail($sformatf("row %0d did not start within %0d core cycles", row, limit));
  endtask

  task automatic expect_at_most(input logic [11:0] address, input logic [31:0] bound);
    ahb_read(address);
    if (ahb_data > bound)
      fail($sformatf("register 0x%03h reads %0d, more than %0d", address, ahb_data, bound));
  endtask

  task automatic check_counters;
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1)
      expect_register(ERROR_COUNT + 4 * lane, meta_mem[2 + lane], 32'hFFFF_FFFF);
`ifdef STALL_COUNTERS
    // Where a dense group meets a lane whose runs come late, fewer cycles count
    for (lane = 0; lane < 4; lane = lane + 1)
      if (stall_exact)
        expect_register(STALL_COUNT + 4 * lane, stall_expect[lane], 32'hFFFF_FFFF);
      else
        expect_at_most(STALL_COUNT + 4 * lane, stall_expect[lane]);
`endif
    expect_register(STATUS, {27'h0, 1'b1, meta_mem[6][3:0]}, 32'hFFFF_FFFF);
    expect_register(OVERLONG_DISCARDS, meta_mem[7], 32'hFFFF_FFFF);
    expect_register(ALIGN_DISCARDS, meta_mem[8], 32'hFFFF_FFFF);
    expect_register(ROW_COUNT, meta_mem[9], 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic run_whole_case(input integer limit);
    program_config();
    start_traffic();
    wait_rows(total_rows, limit);
    repeat (20) @(posedge clk_core);
    check_counters();
  endtask

  task automatic print_rate;
    integer cycles;
    real rate;
    cycles = last_beat_cycle - first_beat_cycle + 1;
    rate = (beats_taken * 32.0) / cycles;
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    $display("FIGURE beat_cycles %0d", cycles);
    $display("FIGURE beats %0d", beats_taken);
  endtask

  // Tests
  task automatic test_workload;
    run_whole_case(60000);
    print_rate();
  endtask

  task automatic test_random;
    stream_gaps = 1'b1;
    run_whole_case(60000);
    print_rate();
  endtask

  task automatic test_malformed;
    logic [3:0] cleared;
    integer step;
    integer lane;
    integer other;
    run_whole_case(20000);
    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
    ahb_write(STATUS, 32'h3);
    expect_register(STATUS, {27'h0, 1'b1, meta_mem[6][3:2], 2'b00}, 32'hFFFF_FFFF);

    // Each write clears its own counter alone. Lane 1 goes first and lane 0 second, so that
    // every counter is still nonzero when some other lane's counter is cleared.
    cleared = 4'b0;
    for (step = 0; step < 4; step = step + 1) begin
      lane = (step < 2) ? 1 - step : 5 - step;
      ahb_write(ERROR_COUNT + 4 * lane, 32'h0);
      cleared[lane] = 1'b1;
      for (other = 0; other < 4; other = other + 1)
        expect_register(ERROR_COUNT + 4 * other, cleared[other] ? 32'h0 : meta_mem[2 + other], 32'hFFFF_FFFF);
    end
    ahb_write(OVERLONG_DISCARDS, 32'h1234);
    expect_register(OVERLONG_DISCARDS, 32'h0, 32'hFFFF_FFFF);
    ahb_write(ROW_COUNT, 32'h0);
    expect_register(ROW_COUNT, 32'h0, 32'hFFFF_FFFF);
    for (lane = 0; lane < 4; lane = lane + 1)
      $display("FIGURE error_count_%0d %0d", lane, meta_mem[2 + lane]);
    $display("FIGURE overlong_discards %0d", meta_mem[7]);
  endtask

  task automatic test_rate;
    integer row;
    integer measured;
    run_whole_case(40000);
    measured = 0;
    for (row = 0; row < total_rows; row = row + 1) begin
      if (gate_mem[row][26]) begin
        $display("FIGURE row%0d_cycles %0d", row, row_cycles[row]);
        measured = measured + 1;
      end
    end
    if (measured != 4)
      fail("rate case does not flag four rows");
    // Rows 1 and 6 meet the full-rate conditions. Row 3 is one edge past the k + 32 rule,
    // which leaves its rate open, and row 8 has one group with an edge too many.
    if (row_cycles[1] != 256)
      fail($sformatf("row at the full-rate limit took %0d cycles, specified 256", row_cycles[1]));
    if (row_cycles[6] != 256)
      fail($sformatf("long-H row took %0d cycles, specified 256", row_cycles[6]));
    if (row_cycles[3] < 256)
      fail($sformatf("row past the k + 32 limit took %0d cycles", row_cycles[3]));
    if (row_cycles[8] <= 256)
      fail($sformatf("row with a group of too many edges took %0d cycles, specified more than 256", row_cycles[8]));
`ifdef STALL_COUNTERS
    for (int lane = 0; lane < 4; lane = lane + 1)
      $display("FIGURE stall_count_%0d %0d", lane, stall_expect[lane]);
    saturate_stall_counts();
`endif
  endtask

`ifdef STALL_COUNTERS
  // More copies of the case's last row, a swath of its own
  task automatic repeat_last_row(input integer copies);
    stream_total = stream_total + copies * loop_beats;
    stream_limit = stream_total;
    total_rows = total_rows + copies;
    wait_rows(total_rows, 400 * copies);
    repeat (20) @(posedge clk_core);
  endtask

  // Lanes 0 and 1 count past the limit, and lane 0 counts again from 0 after a write
  task automatic saturate_stall_counts;
    integer lane;
    loop_first_beat = meta_mem[21];
    loop_beats = meta_mem[22];
    if (loop_first_beat + loop_beats != stream_beats || meta_mem[23] != case_rows - 1)
      fail("rate case: the saturation row is not the last of the stream");
    watchdog_cycles = SATURATION_WATCHDOG_CYCLES;
    repeat_last_row(meta_mem[24]);
    for (lane = 0; lane < 4; lane = lane + 1)
      expect_register(STALL_COUNT + 4 * lane, (lane < 2) ? 32'hFFFF : stall_expect[lane], 32'hFFFF_FFFF);
    $display("FIGURE stall_saturation_rows %0d", meta_mem[24]);
    ahb_write(STALL_COUNT, 32'hFFFF_FFFF);
    expect_register(STALL_COUNT, 32'h0, 32'hFFFF_FFFF);
    expect_register(STALL_COUNT + 4, 32'hFFFF, 32'hFFFF_FFFF);
    repeat_last_row(meta_mem[25]);
    expect_register(STALL_COUNT, meta_mem[26], 32'hFFFF_FFFF);
    for (lane = 1; lane < 4; lane = lane + 1)
      expect_register(STALL_COUNT + 4 * lane, (lane < 2) ? 32'hFFFF : stall_expect[lane], 32'hFFFF_FFFF);
  endtask
`endif

  task automatic test_seams;
    run_whole_case(20000);
  endtask

  task automatic test_latency;
    integer row;
    integer worst;
    run_whole_case(20000);
    worst = -1;
    for (row = 0; row < total_rows; row = row + 1) begin
      if (gate_mem[row][25]) begin
        $display("latency of row %0d at shift %0d: %0d cycles", row, ($signed({{16{offset_mem[row][15]}}, offset_mem[row]}) + 2048) >>> 12, row_latency[row]);
        $display("FIGURE latency_row%0d %0d", row, row_latency[row]);
        if (row_latency[row] < 0 || row_latency[row] > 6)
          fail($sformatf("row %0d: %0d cycles from offset to first beat, bound 6", row, row_latency[row]));
        if (row_latency[row] > worst)
          worst = row_latency[row];
      end
    end
    $display("FIGURE latency_max %0d", worst);
  endtask

  task automatic test_vcodes;
    run_whole_case(30000);
  endtask

  task automatic test_stalls;
    program_config();
    start_traffic();
    ready_random = 1'b1;
    wait_first_beat(3, 20000);
    @(negedge clk_core);
    ready_random = 1'b0;
    pix_ready = 1'b0;
    repeat (500) @(negedge clk_core);
    ready_random = 1'b1;
    wait_first_beat(7, 20000);
    @(negedge clk_core);
    ready_random = 1'b0;
    pix_ready = 1'b0;
    repeat (1200) @(negedge clk_core);
    ready_random = 1'b1;
`ifdef STALL_COUNTERS
    sweep_stall_counts();
    ready_random = 1'b1;
`endif
    wait_rows(total_rows, 40000);
    ready_random = 1'b0;
    pix_ready = 1'b1;
    repeat (20) @(posedge clk_core);
    check_counters();
  endtask

`ifdef STALL_COUNTERS
  // With the output held, each beat let through frees one group in every lane's queue, and each
  // expander works on one more group. A group of the sweep row with more edges than one cycle
  // resolves then gives one stall cycle in every lane.
  localparam integer SWEEP_SETTLE = 24;
  localparam integer SWEEP_STEP = 8;
  localparam integer SWEEP_LEAD = 3;
  localparam integer SWEEP_OFFSETS = 20;

  integer stall_tally [0:3];

  task automatic tally_group(input integer cleared_lane, input integer cleared_value);
    for (int lane = 0; lane < 4; lane = lane + 1)
      stall_tally[lane] = (lane == cleared_lane) ? cleared_value : stall_tally[lane] + 1;
  endtask

  task automatic pass_beat;
    @(negedge clk_core);
    pix_ready = 1'b1;
    @(negedge clk_core);
    pix_ready = 1'b0;
    repeat (SWEEP_SETTLE) @(negedge clk_core);
  endtask

  // A register access and one beat, the beat a given number of core cycles after a fixed point.
  // Seven fabric periods are exactly ten core periods, so every access that starts a fixed number
  // of fabric cycles after a fabric cycle that is a multiple of seven reaches the core in the same
  // cycle relative to that point.
  task automatic sweep_trial(input logic write, input integer lane, input integer offset);
    do @(negedge clk_fabric); while (fabric_cycle % 7 != 0);
    fork
      begin
        repeat (SWEEP_LEAD) @(negedge clk_fabric);
        ahb_post(1'b1, write, STALL_COUNT + 4 * lane, 32'h0, 3'd2, HTRANS_NONSEQ, CHECK_OKAY, 32'h0);
      end
      begin
        repeat (offset + 1) @(negedge clk_core);
        pix_ready = 1'b1;
        @(negedge clk_core);
        pix_ready = 1'b0;
      end
    join
    repeat (SWEEP_SETTLE) @(negedge clk_core);
  endtask

  task automatic sweep_stall_counts;
    integer sweep_row;
    integer lane;
    integer step;
    integer passed;
    integer offset;
    integer first_missed;
    integer groups_used;
    logic [3:0] cleared;
    sweep_row = meta_mem[21];
    wait_first_beat(sweep_row, 20000);
    @(negedge clk_core);
    ready_random = 1'b0;
    pix_ready = 1'b0;
    repeat (300) @(negedge clk_core);

    // The rows before, against the model, then each write clears its own counter alone
    for (lane = 0; lane < 4; lane = lane + 1)
      expect_register(STALL_COUNT + 4 * lane, meta_mem[23 + lane], 32'hFFFF_FFFF);
    cleared = 4'b0;
    for (step = 0; step < 4; step = step + 1) begin
      lane = (step < 2) ? 1 - step : 5 - step;
      ahb_write(STALL_COUNT + 4 * lane, 32'h5A5A_5A5A);
      cleared[lane] = 1'b1;
      for (int other = 0; other < 4; other = other + 1)
        expect_register(STALL_COUNT + 4 * other, cleared[other] ? 32'h0 : meta_mem[23 + other], 32'hFFFF_FFFF);
    end

    // One beat at a time up to the row's first dense group
    passed = 0;
    ahb_data = 0;
    while (ahb_data == 0 && passed < 2 * SWEEP_STEP + 8) begin
      pass_beat();
      passed = passed + 1;
      ahb_read(STALL_COUNT);
    end
    if (ahb_data != 1) begin
      fail($sformatf("sweep row: STALL_COUNT_0 reads %0d after %0d single beats, expected 1", ahb_data, passed));
      return;
    end
    for (lane = 0; lane < 4; lane = lane + 1)
      stall_tally[lane] = 1;
    groups_used = 1;

    // A read sees the cycles counted before it. Moving the beat later finds the first offset
    // at which the stall cycle falls in the cycle of the read or after it.
    first_missed = -1;
    for (offset = 0; offset < SWEEP_OFFSETS && first_missed < 0; offset = offset + 1) begin
      lane = offset % 4;
      repeat (SWEEP_STEP - 1) pass_beat();
      sweep_trial(1'b0, lane, offset);
      groups_used = groups_used + 1;
      if (ahb_data == stall_tally[lane]) begin
        first_missed = offset;
      end else if (ahb_data != stall_tally[lane] + 1) begin
        fail($sformatf("sweep: STALL_COUNT_%0d reads %0d, expected %0d or %0d", lane, ahb_data,
                       stall_tally[lane], stall_tally[lane] + 1));
      end
      tally_group(-1, 0);
    end
    if (first_missed <= 0) begin
      fail($sformatf("bench timing: the sweep's first offset at which a read misses the stall cycle is %0d", first_missed));
      return;
    end
    $display("FIGURE stall_sweep_offset %0d", first_missed);

    // One offset later the read misses it too
    repeat (SWEEP_STEP - 1) pass_beat();
    sweep_trial(1'b0, 2, first_missed + 1);
    groups_used = groups_used + 1;
    if (ahb_data != stall_tally[2])
      fail($sformatf("sweep: a read one cycle later sees the stall cycle (%0d, expected %0d)", ahb_data, stall_tally[2]));
    tally_group(-1, 0);

    // A write one cycle before the stall cycle, in the same cycle in two lanes, and one cycle after
    for (step = 0; step < 4; step = step + 1) begin
      lane = step;
      offset = first_missed + ((step == 0) ? -1 : (step == 3) ? 1 : 0);
      repeat (SWEEP_STEP - 1) pass_beat();
      sweep_trial(1'b1, lane, offset);
      groups_used = groups_used + 1;
      tally_group(lane, (step == 3) ? 1 : 0);
      expect_register(STALL_COUNT + 4 * lane, stall_tally[lane], 32'hFFFF_FFFF);
    end
    for (lane = 0; lane < 4; lane = lane + 1)
      expect_register(STALL_COUNT + 4 * lane, stall_tally[lane], 32'hFFFF_FFFF);

    // The rest of the case counts from zero
    for (lane = 0; lane < 4; lane = lane + 1) begin
      ahb_write(STALL_COUNT + 4 * lane, 32'h0);
      stall_expect[lane] = meta_mem[22] - groups_used;
    end
    if (groups_used > meta_mem[22])
      fail($sformatf("sweep row: %0d dense groups used of %0d", groups_used, meta_mem[22]));
  endtask
`endif

  task automatic test_ahb;
    integer index;
    integer event_index;
    logic [31:0] pattern;
    // reset values
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h10, 32'hFFFF_FFFF);
    for (index = 0; index < 4; index = index + 1) begin
      expect_register(WINDOW + 4 * index, 32'h0810_0000, 32'hFFFF_FFFF);
      expect_register(ERROR_COUNT + 4 * index, 32'h0, 32'hFFFF_FFFF);
    end
    expect_register(ROW_COUNT, 32'h0, 32'hFFFF_FFFF);
`ifdef STALL_COUNTERS
    for (index = 0; index < 4; index = index + 1)
      expect_register(STALL_COUNT + 4 * index, 32'h0, 32'hFFFF_FFFF);
`endif
    for (index = 0; index < 32; index = index + 1)
      expect_register(REMAP + 4 * index, 32'h0, 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF);
    if (ahb_waits != 0)
      fail($sformatf("fabric register read took %0d wait states", ahb_waits));
    expect_register(ALIGN_DISCARDS, 32'h0, 32'hFFFF_FFFF);
    expect_register(OVERLONG_DISCARDS, 32'h0, 32'hFFFF_FFFF);

    // read-write registers and reserved bits
    ahb_write(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF);
    $display("FIGURE ahb_core_wait_states %0d", ahb_waits);
    ahb_write(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);
    for (index = 0; index < 4; index = index + 1) begin
      ahb_write(WINDOW + 4 * index, 32'hFFFF_FFFF);
      expect_register(WINDOW + 4 * index, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
      ahb_write(WINDOW + 4 * index, 32'h0ABC_0123 + index);
    end
    for (index = 0; index < 4; index = index + 1) begin
      expect_register(WINDOW + 4 * index, 32'h0ABC_0123 + index, 32'hFFFF_FFFF);
      ahb_write(WINDOW + 4 * index, 32'h0810_0000);
    end
    for (index = 0; index < 32; index = index + 1) begin
      pattern = {index[0], 15'h7FFF, 8'(index * 7 + 3), 8'(index * 13 + 1)};
      ahb_write(REMAP + 4 * index, pattern);
    end
    for (index = 0; index < 32; index = index + 1) begin
      pattern = {index[0], 15'h0, 8'(index * 7 + 3), 8'(index * 13 + 1)};
      expect_register(REMAP + 4 * index, pattern, 32'hFFFF_FFFF);
      ahb_write(REMAP + 4 * index, 32'h0);
    end
    ahb_write(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h10, 32'hFFFF_FFFF);
    ahb_write(FABRIC_STATUS, 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h1, 32'hFFFF_FFFF);
    ahb_write(ROW_COUNT, 32'hFFFF_FFFF);
    expect_register(ROW_COUNT, 32'h0, 32'hFFFF_FFFF);

    // unmapped addresses and other sizes
    expect_error(1'b0, 12'h008, 3'd2);
    expect_error(1'b1, 12'h00C, 3'd2);
    expect_error(1'b0, 12'h034, 3'd2);
    expect_error(1'b1, 12'h050, 3'd2);
    expect_error(1'b0, 12'h0FC, 3'd2);
    expect_error(1'b1, 12'h180, 3'd2);
    expect_error(1'b0, 12'h7FC, 3'd2);
    expect_error(1'b1, 12'h80C, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b1, 12'h002, 3'd2);
    expect_error(1'b1, CONTROL, 3'd0);
    expect_error(1'b1, CONTROL, 3'd1);
    expect_error(1'b1, REMAP, 3'd3);
    expect_error(1'b0, FABRIC_STATUS, 3'd1);
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);
    expect_register(REMAP, 32'h0, 32'hFFFF_FFFF);

    // Stall counters, only in the revision that has them
    for (index = 0; index < 4; index = index + 1) begin
`ifdef STALL_COUNTERS
      ahb_write(STALL_COUNT + 4 * index, 32'hFFFF_FFFF);
      expect_register(STALL_COUNT + 4 * index, 32'h0, 32'hFFFF_FFFF);
      expect_error(1'b0, STALL_COUNT + 4 * index, 3'd1);
      expect_error(1'b1, STALL_COUNT + 4 * index + 1, 3'd2);
`else
      expect_error(1'b0, STALL_COUNT + 4 * index, 3'd2);
      expect_error(1'b1, STALL_COUNT + 4 * index, 3'd2);
`endif
    end

    // IDLE and BUSY transfers
    ahb_transfer(1'b1, CONTROL, 32'h1, 3'd2, HTRANS_IDLE);
    if (ahb_error || ahb_waits != 0)
      fail("IDLE transfer not answered with OKAY at once");
    ahb_transfer(1'b1, CONTROL, 32'h1, 3'd2, HTRANS_BUSY);
    if (ahb_error || ahb_waits != 0)
      fail("BUSY transfer not answered with OKAY at once");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);

    // traffic, with the remap entry and two windows rewritten while rows are decoded
    program_config();
    start_traffic();
    wait_first_beat(1, 20000);
    repeat (40) @(posedge clk_core);
    expect_register(STATUS, 32'h0, 32'h10);
    expect_error(1'b0, 12'h0F0, 3'd2);
    for (event_index = 0; event_mem[2 * event_index][15:0] != 16'hFFFF; event_index = event_index + 1) begin
      wait_first_beat(event_mem[2 * event_index][15:0], 20000);
      ahb_write(event_mem[2 * event_index][27:16], event_mem[2 * event_index + 1]);
    end
    wait_rows(total_rows, 40000);
    repeat (20) @(posedge clk_core);
    check_counters();
  endtask

  // A reset of one domain, asserted between clock edges
  integer resume_at;
  integer released_cycle;

  // The sources stop at once, as after a reset of the system that feeds them
  task automatic stop_sources;
    resume_at = stream_next;
    stream_run = 1'b0;
    offset_run = 1'b0;
    s_axis_tvalid = 1'b0;
    offset_valid = 1'b0;
  endtask

  task automatic core_reset_begin;
    rst_core_n = 1'b0;
    stop_sources();
    beats_blocked = 1'b1;
    expect_beat = 0;
    row_presented = 1'b0;
  endtask

  // While pix_ready is low, only the offered beat and the one behind it may still carry data.
  task automatic fabric_reset_begin;
    rst_fabric_n = 1'b0;
    stop_sources();
    flush_allowed = 1'b1;
    flush_zero = 1'b0;
    flush_zero_from = (!pix_ready && expect_beat > 0) ? expect_beat + 2 : -1;
  endtask

  // A domain leaves reset at the second rising edge of its clock after its pin rises.
  // The probe is the first access after that edge, and it must be carried out, except that
  // a core register answers ERROR while the fabric still sees the core in reset.
  logic [11:0] probe_address;
  logic [31:0] probe_data;
  logic probe_error;

  task automatic probe_write(input logic now, input logic [11:0] address, input logic [31:0] data,
                             input logic error_allowed);
    ahb_post(now, 1'b1, address, data, 3'd2, HTRANS_NONSEQ, error_allowed ? CHECK_NONE : CHECK_OKAY, 32'h0);
    probe_address = address;
    probe_data = data;
    probe_error = ahb_error;
    $display("FIGURE first_access_after_reset_error %0d", ahb_error);
    $display("FIGURE first_access_after_reset_wait_states %0d", ahb_waits);
  endtask

  task automatic probe_check(input logic [31:0] old_value);
    expect_register(probe_address, probe_error ? old_value : probe_data, 32'hFFFF_FFFF);
  endtask

  // An access in the fabric's release window is ignored: OKAY at once, nothing carried out
  task automatic fabric_window_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer_now(1'b1, address, data, 3'd2, HTRANS_NONSEQ);
    if (ahb_error || ahb_waits != 0)
      fail($sformatf("AHB write 0x%03h in the fabric release window: error %0d after %0d wait states, expected OKAY at once",
                     address, ahb_error, ahb_waits));
  endtask

  task automatic wait_tready(input integer limit);
    integer start;
    start = fabric_cycle;
    while (!s_axis_tready && fabric_cycle - start < limit)
      @(posedge clk_fabric);
    if (!s_axis_tready)
      fail($sformatf("s_axis_tready still low %0d fabric cycles after the reset", limit));
  endtask

  // Software's part after a reset: drain old samples, then restart both sources together
  task automatic drain_and_resume(input logic check_discards);
    integer first_row;
    integer discards;
    integer start;
    wait_tready(2000);
    if (flush_allowed && expect_beat != 0)
      fail("s_axis_tready rose before the flushed row had finished");
    flush_allowed = 1'b0;
    flush_zero = 1'b0;
    flush_zero_from = -1;
    beats_blocked = 1'b1;
    expect_beat = 0;
    row_presented = 1'b0;
    first_row = resume_mem[resume_at][31:16];
    discards = resume_mem[resume_at][15:0];
    if (first_row == 16'hFFFF) begin
      fail($sformatf("no swath start follows beat %0d", resume_at));
      return;
    end
    expect_register(FABRIC_STATUS, 32'h1, 32'h1);

    junk_samples = 1;
    repeat (40) @(posedge clk_core);
    if (junk_taken != 0)
      fail("an offset sample was taken with no row and OFFSET_DRAIN clear");
    ahb_write(CONTROL, 32'h1);
    start = core_cycle;
    while (junk_samples != 0 && core_cycle - start < 200)
      @(posedge clk_core);
    junk_samples = 4;
    while (junk_samples != 0 && core_cycle - start < 400)
      @(posedge clk_core);
    if (junk_samples != 0)
      fail("OFFSET_DRAIN set, but old samples are not taken");
    $display("FIGURE drained_samples %0d", junk_taken);
    $display("FIGURE flushed_beats %0d", flushed_beats);
    flushed_beats = 0;
    junk_taken = 0;
    ahb_write(CONTROL, 32'h0);

    expect_row = first_row;
    rows_done = first_row;
    offset_next = first_row;
    gate_open_since = -1;
    beats_blocked = 1'b0;
    offset_run = 1'b1;
    stream_run = 1'b1;
    $display("FIGURE resume_beat %0d", resume_at);
    $display("FIGURE resume_row %0d", first_row);
    wait_rows(first_row + 1, 20000);
    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
    if (check_discards)
      expect_register(ALIGN_DISCARDS, discards, 32'hFFFF_FFFF);
  endtask

  // Waits for a rising edge of clk_fabric that takes a stream beat, then a part of a period
  task automatic wait_handshake_then(input real fraction);
    integer start;
    logic taken;
    start = fabric_cycle;
    taken = 1'b0;
    while (!taken && fabric_cycle - start < 2000) begin
      @(posedge clk_fabric);
      taken = s_axis_tvalid && s_axis_tready;
    end
    if (!taken)
      fail("no stream beat was taken");
    #(fabric_period * fraction);
  endtask

  task automatic test_resets;
    logic ahb_done;
    $readmemh({"tests/cases/", test_name, ".resume.hex"}, resume_mem);
    program_config();
    start_traffic();

    // an odd number of accesses, the last one clearing ROW_COUNT
    wait_first_beat(1, 20000);
    ahb_write(REMAP + 4 * 31, 32'h0000_1234);
    expect_register(REMAP + 4 * 31, 32'h0000_1234, 32'hFFFF_FFFF);
    @(negedge clk_core);
    pix_ready = 1'b0;
    ahb_write(ROW_COUNT, 32'h0);
    rows_since_clear = 0;
    @(negedge clk_core);
    pix_ready = 1'b1;

    // rst_fabric_n alone while pix_ready is low in the middle of a row
    wait_first_beat(2, 20000);
    while (expect_beat < 100)
      @(posedge clk_core);
    // Hold the output long enough for the decoders and editors to back up behind it
    @(negedge clk_core);
    pix_ready = 1'b0;
    repeat (40) @(posedge clk_core);
    if (!pix_valid)
      fail("no beat offered in the middle of the row");
    #(core_period * 0.3);
    fabric_reset_begin();
    ahb_transfer(1'b1, REMAP + 4 * 30, 32'h0000_0BAD, 3'd2, HTRANS_NONSEQ);
    if (ahb_error || ahb_waits != 0)
      fail("AHB access during the fabric reset not answered with OKAY at once");
    repeat (2) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    released_cycle = fabric_cycle;

    // The probe may wait for the flush, which waits for pix_ready, so both run side by side.
    fork
      begin
        fabric_window_write(REMAP + 4 * 25, 32'h0000_0B0B);
        ahb_wait_limit = 4000;
        probe_write(1'b0, REMAP + 4 * 29, 32'h0000_5678, 1'b0);
        ahb_wait_limit = 200;
        if (ahb_address_cycle != released_cycle + 2)
          fail("bench timing: the probe after the fabric reset is not in the first cycle");
      end
      begin
        repeat (30) begin
          @(posedge clk_core);
          if (!pix_valid)
            fail("offered beat withdrawn during the flush");
        end
        if (s_axis_tready)
          fail("s_axis_tready rose before the flushed row had finished");
        @(negedge clk_core);
        pix_ready = 1'b1;
      end
    join
    drain_and_resume(1'b1);
    probe_check(32'h0);
    expect_register(REMAP + 4 * 25, 32'h0, 32'hFFFF_FFFF);
    expect_register(REMAP + 4 * 30, 32'h0, 32'hFFFF_FFFF);
    expect_register(REMAP + 4 * 31, 32'h0000_1234, 32'hFFFF_FFFF);
    @(negedge clk_core);
    pix_ready = 1'b0;
    expect_register(ROW_COUNT, rows_since_clear, 32'hFFFF_FFFF);
    @(negedge clk_core);
    pix_ready = 1'b1;

    // rst_core_n alone with a half-written beat and a core write in its wait states
    ahb_write(ALIGN_DISCARDS, 32'h0);
    wait_first_beat(expect_row + 1, 20000);
    ahb_done = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, REMAP + 4 * 28, 32'h0000_0CAB, 3'd2, HTRANS_NONSEQ);
        if (!ahb_error)
          fail("core write straddling the core reset ended with OKAY");
        ahb_done = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_fabric);
        wait_handshake_then(1.4);
        if (ahb_hreadyout)
          fail("bench timing: the straddling write was not in its wait states when the core reset came");
        core_reset_begin();
      end
    join
    expect_register(FABRIC_STATUS, 32'h2, 32'h2);
    expect_error(1'b0, REMAP, 3'd2);
    expect_error(1'b1, REMAP + 4 * 27, 3'd2);
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    probe_write(1'b1, REMAP + 4 * 27, 32'h0000_0042, 1'b1);
    repeat (20) @(posedge clk_fabric);
    expect_register(FABRIC_STATUS, 32'h0, 32'h2);
    expect_register(REMAP + 4 * 28, 32'h0, 32'hFFFF_FFFF);
    expect_register(REMAP + 4 * 31, 32'h0, 32'hFFFF_FFFF);
    expect_register(WINDOW, 32'h0810_0000, 32'hFFFF_FFFF);
    expect_register(ROW_COUNT, 32'h0, 32'hFFFF_FFFF);
    probe_check(32'h0);
    drain_and_resume(1'b1);

    // a core reset pulse shorter than one period of either clock
    ahb_write(ALIGN_DISCARDS, 32'h0);
    wait_first_beat(expect_row + 1, 20000);
    wait_handshake_then(0.4);
    core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // A core write whose address phase comes at the next fabric edge, before the core's
    // second edge, falls in the release window and must end with ERROR.
    fork
      expect_error_now(1'b1, REMAP + 4 * 26, 3'd2);
      begin
        @(posedge clk_fabric);
        if (s_axis_tready)
          fail("s_axis_tready high at the first fabric edge after a short core reset");
      end
    join
    repeat (20) @(posedge clk_fabric);
    expect_register(REMAP + 4 * 26, 32'h0, 32'hFFFF_FFFF);
    drain_and_resume(1'b1);

    wait_rows(total_rows, 40000);
    repeat (20) @(posedge clk_core);
    for (int lane = 0; lane < 4; lane = lane + 1)
      expect_register(ERROR_COUNT + 4 * lane, 32'h0, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h10, 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
  endtask

  task automatic test_order;
    integer point;
    integer start;
    $readmemh({"tests/cases/", test_name, ".resume.hex"}, resume_mem);
    $readmemh({"tests/cases/", test_name, ".major.hex"}, major_mem);
    point = meta_mem[10];
    major_beats = meta_mem[11];

    // a stripe-major stream fills one lane's buffer and stalls
    stream_major = 1'b1;
    stream_run = 1'b1;
    pix_ready = 1'b1;
    beats_blocked = 1'b1;
    start = fabric_cycle;
    while (fabric_cycle - last_stream_take < 1500 && fabric_cycle - start < 30000)
      @(posedge clk_fabric);
    if (stream_next >= major_beats)
      fail("the stripe-major stream did not stall");
    if (stream_next >= meta_mem[12])
      fail($sformatf("the stripe-major stream stalled after %0d beats, past lane 3's %0d", stream_next, meta_mem[12]));
    $display("FIGURE stripe_major_beats_taken %0d", stream_next);
    $display("FIGURE stripe_major_beats %0d", major_beats);
    if (!s_axis_tvalid || s_axis_tready)
      fail("stalled stream without s_axis_tready low");

    // recovery by a core reset, then the legal stream
    @(negedge clk_fabric);
    core_reset_begin();
    repeat (5) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    wait_tready(200);
    ahb_write(ALIGN_DISCARDS, 32'h0);
    stream_major = 1'b0;
    stream_next = 0;
    stream_shown = -1;
    resume_at = 0;
    stream_limit = point;
    drain_and_resume(1'b1);

    // a fabric reset after two lanes have taken the END that closes swath 1
    while (stream_next < point)
      @(posedge clk_fabric);
    wait_rows(5, 20000);
    repeat (300) @(posedge clk_core);
    @(negedge clk_fabric);
    fabric_reset_begin();
    repeat (3) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;

    // address phase at the second edge after the release, the last one of the window
    @(negedge clk_fabric);
    fabric_window_write(REMAP + 4 * 20, 32'h0000_0099);
    expect_register(ALIGN_DISCARDS, 32'h0, 32'hFFFF_FFFF);
    expect_register(REMAP + 4 * 20, 32'h0, 32'hFFFF_FFFF);
    stream_limit = STREAM_DEPTH;
    drain_and_resume(1'b1);
    wait_rows(total_rows, 40000);
    repeat (20) @(posedge clk_core);
    for (int lane = 0; lane < 4; lane = lane + 1)
      expect_register(ERROR_COUNT + 4 * lane, 32'h0, 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
  endtask

  task automatic wait_beat_taken(input integer row, input integer beat, input integer limit);
    integer start;
    start = core_cycle;
    while (rows_done <= row && !(rows_started > row && expect_beat > beat) && core_cycle - start < limit)
      @(posedge clk_core);
    if (rows_done <= row && !(rows_started > row && expect_beat > beat))
      fail($sformatf("beat %0d of row %0d not taken within %0d core cycles", beat, row, limit));
  endtask

  task automatic test_boundaries;
    integer index;
    $readmemh({"tests/cases/", test_name, ".resume.hex"}, resume_mem);
    $readmemh({"tests/cases/", test_name, ".hold.hex"}, hold_mem);

    // each row's codes are held until the row before has reached a given output beat
    program_config();
    stream_limit = hold_mem[1];
    start_traffic();
    for (index = 0; hold_mem[2 * index][15:0] != 16'hFFFF; index = index + 1) begin
      stream_limit = hold_mem[2 * index + 1];
      wait_beat_taken(hold_mem[2 * index][15:0], hold_mem[2 * index][31:16], 20000);
      // A lane that dropped a late row's runs never ends that row, so the run stops at the first miss
      if (mismatches != 0)
        finish_run();
    end
    stream_limit = meta_mem[10];

    // rows of one run queue up behind an output stall as far as the run editors, then a fabric reset
    wait_first_beat(meta_mem[11], 20000);
    while (expect_beat < 100)
      @(posedge clk_core);
    @(negedge clk_core);
    pix_ready = 1'b0;
    repeat (300) @(posedge clk_core);
    #(core_period * 0.3);
    fabric_reset_begin();
    repeat (2) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (30) @(posedge clk_core);
    @(negedge clk_core);
    pix_ready = 1'b1;
    stream_limit = meta_mem[12];
    drain_and_resume(1'b1);

    // A fabric reset pulse between two core edges gives the shortest flush, two core cycles. It comes
    // while every lane holds its next reference row prefetched.
    wait_rows(meta_mem[13] + 1, 20000);
    while (stream_next < meta_mem[12])
      @(posedge clk_fabric);
    repeat (100) @(posedge clk_core);
    #(core_period * 0.2);
    fabric_reset_begin();
    #(core_period * 0.4);
    rst_fabric_n = 1'b1;
    stream_limit = meta_mem[14];
    drain_and_resume(1'b1);

    // the V code without a reference run counts one error in each lane
    wait_rows(meta_mem[15] + 2, 20000);
    for (int lane = 0; lane < 4; lane = lane + 1)
      expect_register(ERROR_COUNT + 4 * lane, meta_mem[2 + lane], 32'hFFFF_FFFF);
    expect_register(STATUS, meta_mem[6], 32'hF);

    // a core reset after the first codes of a row, and a swath whose first row is V, H, V
    while (stream_next < meta_mem[14])
      @(posedge clk_fabric);
    repeat (100) @(posedge clk_core);
    ahb_write(ALIGN_DISCARDS, 32'h0);
    @(negedge clk_core);
    core_reset_begin();
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    stream_limit = STREAM_DEPTH;
    drain_and_resume(1'b1);
    wait_rows(total_rows, 40000);
    repeat (20) @(posedge clk_core);
    for (int lane = 0; lane < 4; lane = lane + 1)
      expect_register(ERROR_COUNT + 4 * lane, 32'h0, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h10, 32'hFFFF_FFFF);
    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
  endtask

  // Entry
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    initial_reset();
    load_case();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "malformed": test_malformed();
      "rate": test_rate();
      "seams": test_seams();
      "latency": test_latency();
      "vcodes": test_vcodes();
      "stalls": test_stalls();
      "ahb": test_ahb();
      "resets": test_resets();
      "order": test_order();
      "boundaries": test_boundaries();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
      end
    endcase
    finish_run();
  end

endmodule
