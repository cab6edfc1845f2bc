`timescale 1ns / 1ps

// SDR SDRAM model with timing, bank-state and transmit-write checks
module sdram_model (
  input  logic        sdr_clk,
  input  logic        sdr_cs_n,
  input  logic        sdr_ras_n,
  input  logic        sdr_cas_n,
  input  logic        sdr_we_n,
  input  logic [1:0]  sdr_ba,
  input  logic [11:0] sdr_addr,
  input  logic [1:0]  sdr_dqm,
  inout  wire  [15:0] sdr_dq
);

  // Part timing in ns
  localparam realtime T_RCD = 20.0;
  localparam realtime T_RP = 20.0;
  localparam realtime T_RC = 63.0;
  localparam realtime T_RAS = 42.0;
  localparam realtime T_RRD = 14.0;
  localparam realtime T_WR = 14.0;
  localparam realtime T_RFC = 66.0;
  localparam realtime T_RAS_MAX = 120000.0;
  localparam realtime T_CK_MIN = 10.0;
  localparam int      T_MRD_CYCLES = 2;
  localparam realtime T_INIT = 100000.0;
  localparam int      REFRESH_LIMIT_CYCLES = 937;
  localparam realtime T_AC = 5.4;
  localparam realtime T_OH = 2.7;
  localparam realtime SLACK = 0.01;

  // Mode register: burst length 1, sequential, CAS latency 2, single-location write
  localparam logic [11:0] MODE_VALUE = 12'h220;

  localparam int WORDS = 1 << 23;

  logic [15:0] memory [0:WORDS-1];

  // Errors and statistics
  int errors;
  int count_activate;
  int count_read;
  int count_write;
  int count_precharge;
  int count_refresh;
  int count_mode;
  int count_receive_write;
  int count_transmit_write;
  int count_transmit_read;
  int longest_refresh_gap;
  bit dqm_reported;
  bit clock_reported;

  // Started by the bench once rst_n has acted; until then the pins are random in
  // a gate-level start
  bit started = 1'b0;

  function automatic void fail(input string text);
    if (!started) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR sdram_model at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Pins sampled mid-cycle: each rising edge sees the values launched on the one before
  logic        command_cs_n;
  logic        command_ras_n;
  logic        command_cas_n;
  logic        command_we_n;
  logic [1:0]  command_ba;
  logic [11:0] command_addr;
  logic [1:0]  command_dqm;
  logic [15:0] command_dq;

  // Read data drive
  logic [15:0] drive_data;
  logic [1:0]  drive_enable;

  assign sdr_dq[7:0] = drive_enable[0] ? drive_data[7:0] : 8'bz;
  assign sdr_dq[15:8] = drive_enable[1] ? drive_data[15:8] : 8'bz;

  initial begin
    drive_data = '0;
    drive_enable = '0;
  end

  // Bank and device state
  typedef enum int {
    PHASE_WAIT,
    PHASE_PRECHARGE,
    PHASE_REFRESH,
    PHASE_READY,
    PHASE_HELD
  } phase_t;

  phase_t      phase;
  bit          armed;
  realtime     ready_time;
  realtime     first_activate_time;
  realtime     init_reference;
  int          init_refreshes;
  bit          bank_open [4];
  logic [11:0] bank_row [4];
  realtime     bank_activate_time [4];
  realtime     bank_idle_time [4];
  realtime     bank_write_time [4];
  bit          bank_written [4];
  realtime     activate_time_any;
  int          activate_bank_any;
  realtime     refresh_time;
  int          refresh_cycle;
  int          mode_cycle;
  int          cycle;
  realtime     edge_time;
  realtime     clock_period;
  bit          refresh_gap_reported;

  // Read pipeline, stage n holds a READ issued n edges ago
  bit          read_valid [4];
  logic [15:0] read_data [4];
  logic [1:0]  read_enable [4];

  // Transmit-ring writes expected by address, with the count of first matches
  logic [15:0] expected_data [int];
  logic [15:0] expected_mask [int];
  bit          expected_seen [int];
  bit          transmit_check;
  int          transmit_point_writes;

  // Form of every transmit-ring point: {8'h00, mod, label} with the modulation of its
  // carrier's layer, and the carriers that received one
  int          transmit_rows;
  int          data_carriers;
  int          carrier_modulation [0:4991];
  bit          point_carrier_seen [int];

  // Receive-ring writes expected by ring address, each consumed by its write. Rows of
  // symbols whose reception a reset broke are ignored, and captured rows are kept for the
  // bench to judge once it knows which symbol they must hold.
  logic [15:0] receive_data [int];
  bit          receive_ignore [int];
  bit          receive_capture [int];
  logic [15:0] receive_captured [int];
  int          receive_rows;
  int          receive_matches;
  int          receive_ignored;
  int          expected_matches;
  int          expected_mismatches;
  int          unexpected_writes;

  initial begin
    phase = PHASE_HELD;
    armed = 1'b0;
    ready_time = -1.0;
    first_activate_time = -1.0;
    init_reference = 0.0;
    init_refreshes = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_activate_time[bank] = -1.0e9;
      bank_idle_time[bank] = -1.0e9;
      bank_write_time[bank] = -1.0e9;
      bank_written[bank] = 1'b0;
    end
    for (int stage = 0; stage < 4; stage++) begin
      read_valid[stage] = 1'b0;
      read_data[stage] = '0;
      read_enable[stage] = '0;
    end
    activate_time_any = -1.0e9;
    activate_bank_any = -1;
    refresh_time = -1.0e9;
    refresh_cycle = 0;
    mode_cycle = -100;
    cycle = 0;
    edge_time = 0.0;
    clock_period = 16.667;
    refresh_gap_reported = 1'b0;
    errors = 0;
    count_activate = 0;
    count_read = 0;
    count_write = 0;
    count_precharge = 0;
    count_refresh = 0;
    count_mode = 0;
    count_receive_write = 0;
    count_transmit_write = 0;
    count_transmit_read = 0;
    longest_refresh_gap = 0;
    expected_matches = 0;
    expected_mismatches = 0;
    unexpected_writes = 0;
    transmit_check = 1'b1;
    transmit_point_writes = 0;
    transmit_rows = 1;
    data_carriers = 0;
    receive_rows = 1;
    receive_matches = 0;
    receive_ignored = 0;
    dqm_reported = 1'b0;
    clock_reported = 1'b0;
  end

  // Controls from the testbench

  task automatic preload(input string file_name);
    $readmemh(file_name, memory);
  endtask

  task automatic expect_write(input int index, input logic [15:0] mask, input logic [15:0] value);
    expected_data[index] = value;
    expected_mask[index] = mask;
    expected_seen[index] = 1'b0;
  endtask

  task automatic expect_receive(input int address, input logic [15:0] value);
    receive_data[address] = value;
  endtask

  // Writes of one ring row are no longer judged
  task automatic ignore_receive_row(input int row);
    int found [$];
    receive_ignore[row] = 1'b1;
    foreach (receive_data[address]) begin
      if (address % receive_rows == row) begin
        found.push_back(address);
      end
    end
    foreach (found[index]) begin
      receive_data.delete(found[index]);
    end
  endtask

  task automatic capture_receive_row(input int row);
    receive_capture[row] = 1'b1;
  endtask

  // rst_n starts a new history of received symbols
  task automatic restart_receive();
    receive_data.delete();
    receive_ignore.delete();
    receive_capture.delete();
    receive_captured.delete();
  endtask

  function automatic bit transmit_written(input int index);
    return expected_seen.exists(index) && expected_seen[index];
  endfunction

  function automatic int receive_pending();
    return receive_data.num();
  endfunction

  // Ring rows of the receive writes still awaited, for a failure message
  function automatic string receive_pending_rows(input int rows);
    int    count [int];
    string text;
    text = "";
    foreach (receive_data[address]) begin
      if (count.exists(address % rows)) begin
        count[address % rows]++;
      end else begin
        count[address % rows] = 1;
      end
    end
    foreach (count[row]) begin
      text = {text, $sformatf(" row %0d (%0d words)", row, count[row])};
    end
    return text;
  endfunction

  // The controller is held in reset: only NOP until release, then a fresh initialization
  task automatic hold_reset();
    phase = PHASE_HELD;
    armed = 1'b1;
  endtask

  task automatic release_reset(input realtime release_time);
    phase = PHASE_WAIT;
    init_reference = release_time;
    init_refreshes = 0;
  endtask

  function automatic string bank_text(input int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  function automatic bit all_banks_idle(input realtime now);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank] || now + SLACK < bank_idle_time[bank]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Close a bank whose precharge starts at start_time
  task automatic begin_precharge(input int bank, input realtime start_time, input string cause);
    if (start_time - bank_activate_time[bank] + SLACK < T_RAS) begin
      fail($sformatf("tRAS: %s %s %0.2f ns after ACTIVE", cause, bank_text(bank),
                     start_time - bank_activate_time[bank]));
    end
    if (start_time - bank_activate_time[bank] > T_RAS_MAX) begin
      fail($sformatf("tRAS: %s %s held open %0.1f us", cause, bank_text(bank),
                     (start_time - bank_activate_time[bank]) / 1000.0));
    end
    if (bank_written[bank] && start_time - bank_write_time[bank] + SLACK < T_WR) begin
      fail($sformatf("tWR: %s %s %0.2f ns after WRITE", cause, bank_text(bank),
                     start_time - bank_write_time[bank]));
    end
    bank_open[bank] = 1'b0;
    bank_written[bank] = 1'b0;
    bank_idle_time[bank] = start_time + T_RP;
  endtask

  task automatic check_refresh_and_mode(input string name, input realtime now);
    if (now - refresh_time + SLACK < T_RFC) begin
      fail($sformatf("tRFC: %s %0.2f ns after AUTO REFRESH", name, now - refresh_time));
    end
    if (cycle - mode_cycle < T_MRD_CYCLES) begin
      fail($sformatf("tMRD: %s %0d cycles after MODE REGISTER SET", name, cycle - mode_cycle));
    end
  endtask

  task automatic command_activate(input realtime now);
    int bank;
    bank = int'(command_ba);
    count_activate++;
    if (phase != PHASE_READY) begin
      fail($sformatf("ACTIVE %s before initialization completed", bank_text(bank)));
    end
    check_refresh_and_mode("ACTIVE", now);
    if (bank_open[bank]) begin
      fail($sformatf("ACTIVE to open %s (row 0x%03h)", bank_text(bank), bank_row[bank]));
      return;
    end
    if (now + SLACK < bank_idle_time[bank]) begin
      fail($sformatf("tRP: ACTIVE %s %0.2f ns before its precharge completes", bank_text(bank),
                     bank_idle_time[bank] - now));
    end
    if (now - bank_activate_time[bank] + SLACK < T_RC) begin
      fail($sformatf("tRC: ACTIVE %s %0.2f ns after the previous ACTIVE", bank_text(bank),
                     now - bank_activate_time[bank]));
    end
    if (activate_bank_any != bank && now - activate_time_any + SLACK < T_RRD) begin
      fail($sformatf("tRRD: ACTIVE %s %0.2f ns after ACTIVE bank %0d", bank_text(bank),
                     now - activate_time_any, activate_bank_any));
    end
    if (first_activate_time < 0.0) begin
      first_activate_time = now;
    end
    bank_open[bank] = 1'b1;
    bank_row[bank] = command_addr;
    bank_activate_time[bank] = now;
    bank_written[bank] = 1'b0;
    activate_time_any = now;
    activate_bank_any = bank;
  endtask

  task automatic command_access(input realtime now, input bit write);
    int bank;
    int index;
    string name;
    logic [15:0] value;
    bank = int'(command_ba);
    name = write ? "WRITE" : "READ";
    index = {command_ba, bank_row[bank], command_addr[8:0]};
    check_refresh_and_mode(name, now);
    if (!bank_open[bank]) begin
      fail($sformatf("%s to closed %s", name, bank_text(bank)));
      return;
    end
    if (now - bank_activate_time[bank] + SLACK < T_RCD) begin
      fail($sformatf("tRCD: %s %s %0.2f ns after ACTIVE", name, bank_text(bank),
                     now - bank_activate_time[bank]));
    end
    if (write) begin
      count_write++;
      value = memory[index];
      if (!command_dqm[0]) begin
        value[7:0] = command_dq[7:0];
      end
      if (!command_dqm[1]) begin
        value[15:8] = command_dq[15:8];
      end
      if ($isunknown(command_dq) && command_dqm != 2'b11) begin
        fail($sformatf("WRITE %s data unknown", bank_text(bank)));
      end
      memory[index] = value;
      bank_written[bank] = 1'b1;
      bank_write_time[bank] = now;
      if (command_ba[1]) begin
        count_transmit_write++;
        check_transmit_write(index, value);
      end else begin
        count_receive_write++;
        check_receive_write(index & 22'h3fffff, value);
      end
    end else begin
      count_read++;
      if (command_ba[1]) begin
        count_transmit_read++;
      end
      read_valid[0] = 1'b1;
      read_data[0] = memory[index];
      read_enable[0] = ~command_dqm;
    end
    if (command_addr[10]) begin
      // Burst 1: a read precharges one cycle on, a write after its recovery time
      if (write) begin
        begin_precharge(bank, now + clock_period * $ceil((T_WR - SLACK) / clock_period),
                        "WRITE with auto-precharge");
      end else begin
        begin_precharge(bank, now + clock_period, "READ with auto-precharge");
      end
    end
  endtask

  task automatic check_transmit_write(input int index, input logic [15:0] value);
    if ((index & 22'h3fffff) < 22'h3ff000) begin
      transmit_point_writes++;
      check_point_form(index & 22'h3fffff, value);
    end
    if (!expected_data.exists(index)) begin
      unexpected_writes++;
      return;
    end
    if (!transmit_check) begin
      return;
    end
    if (((value ^ expected_data[index]) & expected_mask[index]) != 0) begin
      expected_mismatches++;
      fail($sformatf("transmit write bank %0d row 0x%03h column 0x%03h: expected 0x%04h under mask 0x%04h, got 0x%04h",
                     index >> 21, (index >> 9) & 12'hfff, index & 9'h1ff, expected_data[index],
                     expected_mask[index], value));
    end else if (!expected_seen[index]) begin
      expected_seen[index] = 1'b1;
      expected_matches++;
    end
  endtask

  task automatic check_point_form(input int word, input logic [15:0] value);
    int carrier;
    int modulation;
    if (data_carriers == 0 || !transmit_check) begin
      return;
    end
    carrier = word / transmit_rows;
    if (carrier >= data_carriers) begin
      fail($sformatf("transmit point write to ring word 0x%06h, carrier %0d of %0d", word, carrier, data_carriers));
      return;
    end
    modulation = carrier_modulation[carrier];
    if (value[15:8] != 8'h00 || int'(value[7:6]) != modulation || (modulation == 1 && value[5:2] != 4'd0)
        || (modulation == 2 && value[5:4] != 2'd0)) begin
      fail($sformatf("transmit point 0x%04h on carrier %0d row %0d, the layer has mod %0d", value, carrier,
                     word % transmit_rows, modulation));
    end
    point_carrier_seen[carrier] = 1'b1;
  endtask

  task automatic check_receive_write(input int address, input logic [15:0] value);
    if (receive_ignore.exists(address % receive_rows)) begin
      receive_ignored++;
      return;
    end
    if (receive_capture.exists(address % receive_rows)) begin
      if (receive_captured.exists(address)) begin
        fail($sformatf("second receive write to captured ring address 0x%06h", address));
      end
      receive_captured[address] = value;
      return;
    end
    if (!receive_data.exists(address)) begin
      fail($sformatf("receive write to ring address 0x%06h (0x%04h) that no received carrier explains",
                     address, value));
      return;
    end
    if (receive_data[address] !== value) begin
      fail($sformatf("receive write to ring address 0x%06h: expected 0x%04h, got 0x%04h", address,
                     receive_data[address], value));
    end else begin
      receive_matches++;
    end
    receive_data.delete(address);
  endtask

  task automatic command_precharge(input realtime now);
    count_precharge++;
    check_refresh_and_mode("PRECHARGE", now);
    if (command_addr[10]) begin
      if (phase == PHASE_WAIT) begin
        phase = PHASE_PRECHARGE;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_open[bank]) begin
          begin_precharge(bank, now, "PRECHARGE ALL");
        end
      end
    end else begin
      if (phase != PHASE_READY) begin
        fail("single-bank PRECHARGE during initialization");
      end
      if (bank_open[int'(command_ba)]) begin
        begin_precharge(int'(command_ba), now, "PRECHARGE");
      end
    end
  endtask

  task automatic command_refresh(input realtime now);
    int gap;
    count_refresh++;
    check_refresh_and_mode("AUTO REFRESH", now);
    if (!all_banks_idle(now)) begin
      fail("AUTO REFRESH with a bank open or precharging");
    end
    if (phase == PHASE_WAIT) begin
      fail("AUTO REFRESH before PRECHARGE ALL in initialization");
    end
    if (phase == PHASE_PRECHARGE || phase == PHASE_REFRESH) begin
      phase = PHASE_REFRESH;
      init_refreshes++;
    end
    gap = cycle - refresh_cycle;
    if (phase == PHASE_READY && gap > longest_refresh_gap) begin
      longest_refresh_gap = gap;
    end
    refresh_time = now;
    refresh_cycle = cycle;
    refresh_gap_reported = 1'b0;
  endtask

  task automatic command_mode(input realtime now);
    count_mode++;
    check_refresh_and_mode("MODE REGISTER SET", now);
    if (!all_banks_idle(now)) begin
      fail("MODE REGISTER SET with a bank open or precharging");
    end
    if (command_ba != 2'b00 || (command_addr & ~12'h008) != MODE_VALUE) begin
      fail($sformatf("MODE REGISTER SET with ba %0d addr 0x%03h, expected ba 0 addr 0x%03h",
                     command_ba, command_addr, MODE_VALUE));
    end
    if (phase == PHASE_REFRESH && init_refreshes >= 2) begin
      phase = PHASE_READY;
      ready_time = now;
      first_activate_time = -1.0;
      refresh_cycle = cycle;
    end else if (phase != PHASE_READY) begin
      fail($sformatf("MODE REGISTER SET after %0d initialization refreshes", init_refreshes));
    end
    mode_cycle = cycle;
  endtask

  // All work is done at the falling edge, half a cycle before the rising edge that takes the command
  always @(negedge sdr_clk) begin
    realtime now;
    bit      command_valid;
    if (cycle > 0) begin
      clock_period = $realtime - edge_time;
      if (clock_period < T_CK_MIN && !clock_reported) begin
        fail($sformatf("sdr_clk period %0.3f ns, below tCK of %0.1f ns at CAS latency 2", clock_period,
                       T_CK_MIN));
        clock_reported = 1'b1;
      end
    end
    edge_time = $realtime;
    now = $realtime + clock_period / 2.0;
    cycle++;
    command_cs_n = sdr_cs_n;
    command_ras_n = sdr_ras_n;
    command_cas_n = sdr_cas_n;
    command_we_n = sdr_we_n;
    command_ba = sdr_ba;
    command_addr = sdr_addr;
    command_dqm = sdr_dqm;
    command_dq = sdr_dq;

    // Read pipeline for CAS latency 2: a READ taken at edge r drives from tAC after edge r + 1
    // and holds for tOH after edge r + 2, where the controller takes the data
    for (int stage = 3; stage > 0; stage--) begin
      read_valid[stage] = read_valid[stage - 1];
      read_data[stage] = read_data[stage - 1];
      read_enable[stage] = read_enable[stage - 1];
    end
    read_valid[0] = 1'b0;
    if (read_valid[1]) begin
      drive_data <= #(clock_period / 2.0 + T_AC) read_data[1];
      drive_enable <= #(clock_period / 2.0 + T_AC) read_enable[1];
    end else if (read_valid[2]) begin
      drive_enable <= #(clock_period / 2.0 + T_OH) 2'b00;
    end

    // Command decode
    command_valid = !command_cs_n && !(command_ras_n && command_cas_n && command_we_n);
    if (armed && $isunknown({command_cs_n, command_ras_n, command_cas_n, command_we_n})) begin
      fail("command pins unknown");
    end
    if (armed && command_valid) begin
      if (phase == PHASE_HELD) begin
        fail("command while the SDRAM port is in reset");
      end else if (phase == PHASE_WAIT && now - init_reference + SLACK < T_INIT) begin
        fail($sformatf("command %0.1f ns after power-up or reset, before the 100 us wait",
                       now - init_reference));
      end
      if ({command_ras_n, command_cas_n, command_we_n} == 3'b100 && drive_enable != 2'b00) begin
        fail("WRITE data while the SDRAM still drives read data");
      end
      case ({command_ras_n, command_cas_n, command_we_n})
        3'b011: command_activate(now);
        3'b101: command_access(now, 1'b0);
        3'b100: command_access(now, 1'b1);
        3'b010: command_precharge(now);
        3'b001: command_refresh(now);
        3'b000: command_mode(now);
        default: fail("BURST TERMINATE is not used by the controller");
      endcase
      if (phase == PHASE_WAIT) begin
        fail("first command of initialization is not PRECHARGE ALL");
      end
    end

    // DQM masks every byte during initialization and none after it
    if (armed && phase != PHASE_READY && phase != PHASE_HELD && command_dqm != 2'b11) begin
      fail($sformatf("sdr_dqm 0b%02b during initialization", command_dqm));
    end
    if (armed && command_valid && phase == PHASE_READY && !command_ras_n && command_dqm != 2'b00
        && !dqm_reported) begin
      fail($sformatf("sdr_dqm 0b%02b with ACTIVE after initialization", command_dqm));
      dqm_reported = 1'b1;
    end
    if (armed && command_valid && command_ras_n && !command_cas_n && command_dqm != 2'b00 && !dqm_reported) begin
      fail($sformatf("sdr_dqm 0b%02b with READ or WRITE after initialization", command_dqm));
      dqm_reported = 1'b1;
    end

    // Refresh interval
    if (phase == PHASE_READY && cycle - refresh_cycle > REFRESH_LIMIT_CYCLES && !refresh_gap_reported) begin
      fail($sformatf("no AUTO REFRESH for %0d sdr_clk cycles", cycle - refresh_cycle));
      refresh_gap_reported = 1'b1;
    end
  end

  function automatic bit ready();
    return phase == PHASE_READY;
  endfunction

  function automatic int refresh_age();
    return cycle - refresh_cycle;
  endfunction

  task automatic summary();
    $display("sdram_model: %0d ACTIVE, %0d READ, %0d WRITE (%0d receive, %0d transmit), %0d PRECHARGE, %0d REFRESH, %0d MRS",
             count_activate, count_read, count_write, count_receive_write, count_transmit_write,
             count_precharge, count_refresh, count_mode);
    $display("sdram_model: longest refresh interval %0d cycles, receive writes matched %0d (%0d ignored), listed transmit writes matched %0d, mismatched %0d, unlisted %0d",
             longest_refresh_gap, receive_matches, receive_ignored, expected_matches, expected_mismatches,
             unexpected_writes);
  endtask

endmodule
