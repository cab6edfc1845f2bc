// Outer codec: byte deinterleave, dispersal removal and RS(204,188) decoding of
// up to three layers, then byte interleave of the corrected packets.
//
// Each layer's branches are rings in BYD, 17 bytes longer than the deinterleave
// delay, so a byte stays there one packet after it leaves the deinterleaver and
// then moves to its branch ring in BYI, which is also 17 bytes longer than the
// interleave delay. The syndromes read each byte 24 bytes after it leaves, which
// gives the position engine time to place packets and the dispersal after a jump.
// The decoder's corrections are patched wherever the byte then lies, BYD or BYI,
// and the interleaved output is held back until its packet is final.
module outer_codec
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  // Decoded bits, blocks of one layer
  input  logic         decoded_valid,
  input  logic         decoded_bit,
  input  logic [1:0]   decoded_layer,
  input  logic         decoded_first,
  input  logic [22:0]  decoded_position,
  input  logic [3:0]   decoded_frame,
  input  logic         decoded_locked,

  // Interleaved bytes to the re-encoder
  output logic         byte_valid,
  input  logic         byte_ready,
  output logic [7:0]   byte_value,
  output logic [1:0]   byte_layer,
  output logic [19:0]  byte_position,
  output logic [3:0]   byte_frame,

  // Packet counts
  output logic         packet_done,
  output logic [3:0]   packet_corrected,
  output logic         packet_failed,

  // Memory BIST
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  output logic [1:0]   bist_fail
);

  // The output may fall up to 204 bytes of a layer behind that layer's writes into
  // BYI before bytes are lost, less the decoder latency of a packet while it is
  // being held back. At 60 Mbit/s (a byte every 16 cycles) and three packets
  // waiting for the decoder (about 1,500 cycles), that leaves about 100 bytes of
  // each layer for a slow re-encoder. A byte about to be overwritten is skipped.

  localparam int DEINTERLEAVE_BYTES = 2244;
  localparam int PACKET_BYTES = 204;
  localparam int SYNDROME_LAG = 24;

  // ---------------------------------------------------------------------------
  // Layer sizes: bytes a symbol and bytes a frame, worked out after reset
  // ---------------------------------------------------------------------------

  logic [2:0][11:0] symbol_bytes;
  logic [2:0][19:0] frame_bytes;
  logic [1:0]       size_layer;
  logic [3:0]       size_count;
  logic [9:0]       size_sum;
  logic [17:0]      size_frame_sum;
  logic             size_done;

  // 12 * b * R: bytes of one mode-1 segment and symbol
  function automatic logic [5:0] segment_bytes(input logic [1:0] modulation, input logic [2:0] rate);
    logic [5:0] qpsk;
    case (rate)
      RATE_2_3: qpsk = 6'd16;
      RATE_3_4: qpsk = 6'd18;
      RATE_5_6: qpsk = 6'd20;
      RATE_7_8: qpsk = 6'd21;
      default: qpsk = 6'd12;
    endcase
    case (modulation)
      MOD_QPSK: segment_bytes = qpsk;
      MOD_16QAM: segment_bytes = 6'(qpsk << 1);
      MOD_64QAM: segment_bytes = 6'(qpsk * 3);
      default: segment_bytes = 6'd0;
    endcase
  endfunction

  layer_config_t size_config;
  logic [5:0]    size_segment;
  logic [1:0]    size_shift;

  // The delay and the interleave lengths do not concern this unit
  logic unused_config;

  assign size_config = config_q.layer[size_layer];
  assign unused_config = ^{config_q.delay, size_config.interleave};
  assign size_segment = segment_bytes(size_config.modulation, size_config.rate);
  assign size_shift = (config_q.mode == 2'd3) ? 2'd2 : (config_q.mode == 2'd2) ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_layer <= 2'd0;
      size_count <= 4'd0;
      size_sum <= '0;
      size_frame_sum <= '0;
      size_done <= 1'b0;
      symbol_bytes <= '0;
      frame_bytes <= '0;
    end else if (!size_done) begin
      if (size_count == size_config.segments) begin
        symbol_bytes[size_layer] <= 12'(size_sum) << size_shift;
        frame_bytes[size_layer] <= 20'(size_frame_sum) << size_shift;
        size_count <= 4'd0;
        size_sum <= '0;
        size_frame_sum <= '0;
        size_layer <= size_layer + 2'd1;
        if (size_layer == 2'd2) begin
          size_done <= 1'b1;
        end
      end else begin
        size_count <= size_count + 4'd1;
        size_sum <= size_sum + 10'(size_segment);
        size_frame_sum <= size_frame_sum + 18'(size_segment) * 18'd204;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bytes from the decoded bits
  // ---------------------------------------------------------------------------

  logic        event_valid;
  logic [1:0]  event_layer;
  logic [7:0]  event_value;
  logic [19:0] event_position;
  logic [3:0]  event_frame;
  logic        event_locked;
  logic        event_jump;
  logic        event_accept;

  outer_byte_assembly u_byte_assembly (
    .clk(clk),
    .rst_n(rst_n),
    .frame_bytes(frame_bytes),
    .decoded_valid(decoded_valid && size_done),
    .decoded_bit(decoded_bit),
    .decoded_layer(decoded_layer),
    .decoded_first(decoded_first),
    .decoded_position(decoded_position),
    .decoded_frame(decoded_frame),
    .decoded_locked(decoded_locked),
    .byte_valid(event_valid),
    .byte_layer(event_layer),
    .byte_value(event_value),
    .byte_position(event_position),
    .byte_frame(event_frame),
    .byte_locked(event_locked),
    .byte_jump(event_jump),
    .byte_accept(event_accept)
  );

  // ---------------------------------------------------------------------------
  // Ring counters: branch (byte mod 12), slot (round mod 17), residues of u
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  branch;
    logic [4:0]  slot;
    logic [16:0] residue;
  } ring_count_t;

  function automatic logic [16:0] residue_step(input logic [16:0] residue);
    logic [16:0] result;
    result[2:0] = 3'(residue[2:0] + 3'd1);
    result[6:3] = (residue[6:3] == 4'd8) ? 4'd0 : residue[6:3] + 4'd1;
    result[9:7] = (residue[9:7] == 3'd4) ? 3'd0 : residue[9:7] + 3'd1;
    result[12:10] = (residue[12:10] == 3'd6) ? 3'd0 : residue[12:10] + 3'd1;
    result[16:13] = (residue[16:13] == 4'd10) ? 4'd0 : residue[16:13] + 4'd1;
    return result;
  endfunction

  // u - 12 or u - 13
  function automatic logic [16:0] residue_back(input logic [16:0] residue, input logic thirteen);
    logic [16:0] result;
    logic [3:0]  r9;
    logic [2:0]  r5;
    logic [3:0]  r7;
    logic [4:0]  r11;
    result[2:0] = 3'(residue[2:0] + (thirteen ? 3'd3 : 3'd4));
    r9 = 4'(residue[6:3] + (thirteen ? 4'd5 : 4'd6));
    result[6:3] = (r9 >= 4'd9) ? r9 - 4'd9 : r9;
    r5 = 3'(residue[9:7] + (thirteen ? 3'd2 : 3'd3));
    result[9:7] = (r5 >= 3'd5) ? r5 - 3'd5 : r5;
    r7 = 4'(residue[12:10]) + (thirteen ? 4'd1 : 4'd2);
    result[12:10] = 3'((r7 >= 4'd7) ? r7 - 4'd7 : r7);
    r11 = 5'(residue[16:13]) + (thirteen ? 5'd9 : 5'd10);
    result[16:13] = 4'((r11 >= 5'd11) ? r11 - 5'd11 : r11);
    return result;
  endfunction

  function automatic ring_count_t ring_step(input ring_count_t count);
    ring_count_t result;
    result = count;
    if (count.branch == 4'd11) begin
      result.branch = 4'd0;
      if (count.slot == 5'd16) begin
        result.slot = 5'd0;
        result.residue = residue_step(count.residue);
      end else begin
        result.slot = count.slot + 5'd1;
      end
    end else begin
      result.branch = count.branch + 4'd1;
    end
    return result;
  endfunction

  // Byte index mod 12 from the frame position, by digit sums for mod 3
  function automatic logic [3:0] branch_of(input logic [19:0] position);
    logic [5:0] digits;
    logic [1:0] modulo_3;
    digits = '0;
    for (int d = 0; d < 10; d++) begin
      digits = digits + 6'(position[2 * d +: 2]);
    end
    modulo_3 = 2'(digits % 6'd3);
    return 4'((6'd9 * position[1:0] + 6'd4 * modulo_3) % 6'd12);
  endfunction

  // ---------------------------------------------------------------------------
  // Layer state
  // ---------------------------------------------------------------------------

  logic        started [3];
  ring_count_t arrival_count [3];
  ring_count_t output_count [3];
  ring_count_t packet_start [3];
  logic [11:0] fill [3];
  logic [7:0]  lag [3];
  logic [19:0] last_position [3];
  logic [3:0]  last_frame [3];
  logic        tracker_valid [3];
  logic [11:0] tracker_packet [3];
  logic [7:0]  tracker_byte [3];
  logic        locked [3];
  logic [4:0]  steady [3];
  logic        active [3];
  logic        prbs_ready [3];
  logic        pending [3];
  logic [7:0]  since_done [3];
  logic        divide_request [3];
  logic        saved [3];
  logic        cancel [3];

  // ---------------------------------------------------------------------------
  // Look-ahead for the next arrival
  // ---------------------------------------------------------------------------

  // Everything an arrival decides is worked out in four register stages from the
  // byte at the head of the queue and the layer state: branch, then the layer's
  // counts and flags, then the three ring addresses in two steps. The results are
  // used only after four quiet cycles, in which the head stayed in place and no
  // arrival, position result or decoder finish changed the layer state.

  logic        arrival_start;
  logic        look_event;
  logic [2:0]  quiet;

  logic [3:0]  head_branch;

  logic [1:0]  ahead_layer;
  ring_count_t ahead_count;
  logic        ahead_restart;
  logic        ahead_tracker_now;
  logic [11:0] ahead_fill_before;
  logic [4:0]  ahead_steady_next;
  logic        ahead_syndrome_start;
  logic        ahead_syndrome_last;
  logic        ahead_syndrome_overrun;
  logic        ahead_syndrome_byte;
  logic        ahead_syndrome_abort;
  logic        ahead_frame_start;
  logic [7:0]  ahead_byte_now;
  logic [11:0] ahead_packet_now;

  ring_count_t ahead_next_count;
  ring_count_t ahead_completed;

  always_ff @(posedge clk) begin
    head_branch <= branch_of(event_position);
  end

  always_ff @(posedge clk) begin : look_ahead
    logic [1:0]  l;
    logic        restart_now;
    ring_count_t count_next;
    logic        tracker_now;
    logic [7:0]  byte_now;
    logic [11:0] packet_now;
    logic [11:0] fill_now;
    logic [4:0]  steady_now;
    logic        locked_then;
    logic        start_now;
    logic        continue_now;
    logic        last_now;
    logic        overrun_now;
    l = event_layer;
    restart_now = !started[l] || (event_jump && (head_branch != arrival_count[l].branch));
    count_next = arrival_count[l];
    fill_now = fill[l];
    if (restart_now) begin
      count_next.branch = head_branch;
      count_next.slot = 5'd0;
      count_next.residue = '0;
      fill_now = '0;
    end
    tracker_now = tracker_valid[l] && !event_jump && !restart_now;
    byte_now = tracker_byte[l];
    packet_now = tracker_packet[l];
    // Arrivals since the lock flag or the numbering changed. A packet boundary
    // from before such a change is not decoded: before a lock it was unlocked,
    // and after a loss of lock its place is not known in the new numbering.
    steady_now = ((event_locked != locked[l]) || event_jump || restart_now) ? 5'd0 : (steady[l] == 5'd31) ? 5'd31 : steady[l] + 5'd1;
    locked_then = (steady_now >= 5'(SYNDROME_LAG)) && event_locked;

    // The packet whose first byte left the deinterleaver 24 arrivals ago starts
    // now, if that arrival was locked and read filled rings.
    start_now = tracker_now && (byte_now == 8'(SYNDROME_LAG)) && locked_then
                && (fill_now >= 12'(DEINTERLEAVE_BYTES + SYNDROME_LAG))
                && ((packet_now == 12'd0) || prbs_ready[l]);
    continue_now = tracker_now && active[l] && (byte_now != 8'(SYNDROME_LAG));
    last_now = continue_now && (byte_now == 8'(SYNDROME_LAG - 1));
    overrun_now = last_now && pending[l];

    ahead_layer <= l;
    ahead_count <= count_next;
    ahead_restart <= restart_now;
    ahead_tracker_now <= tracker_now;
    ahead_fill_before <= fill_now;
    ahead_steady_next <= steady_now;
    ahead_syndrome_start <= start_now;
    ahead_syndrome_last <= last_now;
    ahead_syndrome_overrun <= overrun_now;
    ahead_syndrome_byte <= start_now || (continue_now && !overrun_now);
    ahead_syndrome_abort <= active[l] && (!tracker_now || overrun_now);
    ahead_frame_start <= (packet_now == 12'd0);
    ahead_byte_now <= byte_now;
    ahead_packet_now <= packet_now;
  end

  // Count after the arrival, and the first byte of the packet whose byte 203 the
  // syndromes read now (2471 bytes back)
  always_ff @(posedge clk) begin : look_ahead_counts
    logic       carry;
    logic [5:0] slot_sum;
    ahead_next_count <= ring_step(ahead_count);
    carry = (ahead_count.branch == 4'd11);
    slot_sum = 6'(ahead_count.slot) + 6'(carry);
    ahead_completed.branch <= carry ? 4'd0 : ahead_count.branch + 4'd1;
    if (slot_sum >= 6'd2) begin
      ahead_completed.slot <= 5'(slot_sum - 6'd2);
      ahead_completed.residue <= residue_back(ahead_count.residue, 1'b0);
    end else begin
      ahead_completed.slot <= 5'(slot_sum + 6'd15);
      ahead_completed.residue <= residue_back(ahead_count.residue, 1'b1);
    end
  end

  // Ring addresses of the arrival: the syndrome byte two rounds back in BYD, the
  // slot it takes in BYD, and its slot in the BYI ring
  logic [11:0] ahead_syndrome_address;
  logic [11:0] ahead_evict_address;
  logic [11:0] ahead_interleave_address;

  outer_ring_address #(
    .DEINTERLEAVE(1'b1)
  ) u_syndrome_address (
    .clk(clk),
    .layer(ahead_layer),
    .branch(ahead_count.branch),
    .round_residue(ahead_count.residue),
    .residue_offset((ahead_count.slot >= 5'd2) ? 2'd1 : 2'd0),
    .slot((ahead_count.slot >= 5'd2) ? ahead_count.slot - 5'd2 : ahead_count.slot + 5'd15),
    .byte_address(ahead_syndrome_address)
  );

  outer_ring_address #(
    .DEINTERLEAVE(1'b1)
  ) u_evict_address (
    .clk(clk),
    .layer(ahead_layer),
    .branch(ahead_count.branch),
    .round_residue(ahead_count.residue),
    .residue_offset(2'd0),
    .slot(ahead_count.slot),
    .byte_address(ahead_evict_address)
  );

  outer_ring_address #(
    .DEINTERLEAVE(1'b0)
  ) u_interleave_address (
    .clk(clk),
    .layer(ahead_layer),
    .branch(ahead_count.branch),
    .round_residue(ahead_count.residue),
    .residue_offset(2'd2),
    .slot(ahead_count.slot),
    .byte_address(ahead_interleave_address)
  );

  // ---------------------------------------------------------------------------
  // Arrival of one byte: D, then A0 to A3
  // ---------------------------------------------------------------------------

  // D registers the syndrome read for A0, A0 the eviction read for A1, A1 the
  // write of the new byte over the evicted one for A2. The syndrome byte is on
  // BYD's read data in A2, the evicted byte in A3, which registers its BYI write.

  logic [2:0]  sequence_stage;
  logic [2:0]  patch_stage;
  logic        patch_start;
  logic [1:0]  layer;
  logic        syndrome_ready;

  assign layer = ahead_layer;

  assign arrival_start = event_valid && (quiet == 3'd4) && ((sequence_stage == 3'd0) || (sequence_stage == 3'd4))
                         && (patch_stage == 3'd0) && (!ahead_syndrome_byte || syndrome_ready);
  assign event_accept = arrival_start;

  // Arrival pipeline registers
  logic [1:0]  arrival_layer;
  logic [7:0]  arrival_value;
  logic        arrival_syndrome;
  logic        arrival_first;
  logic        arrival_last;
  logic        arrival_frame_start;
  logic [2:0]  syndrome_lane;
  logic [2:0]  evict_lane;
  logic [11:0] evict_address;
  logic [11:0] interleave_address;

  // ---------------------------------------------------------------------------
  // Patch and output addresses
  // ---------------------------------------------------------------------------

  // Patch target: byte i of the packet in the decoder. A patch takes P0 to P7:
  // P0 holds the request, P1 finds the ring count, P2 and P3 the address, P4
  // issues the read and P7 writes the corrected byte back.
  logic [1:0]  decoder_layer;
  logic        correction_valid;
  logic [7:0]  correction_position;
  logic [7:0]  correction_value;
  logic        correction_accept;
  ring_count_t patch_base;
  logic [7:0]  patch_position;
  ring_count_t patch_count;
  logic        patch_memory;
  logic [11:0] patch_byd_address;
  logic [11:0] patch_byi_address;

  always_ff @(posedge clk) begin : patch_ring
    logic [7:0] branch_sum;
    logic [4:0] rounds;
    logic [5:0] slot_sum;
    if (patch_start) begin
      patch_base <= packet_start[decoder_layer];
      patch_position <= correction_position;
      // Byte i left BYD when the layer's arrivals since the packet's last byte reached i - 23
      patch_memory <= ({1'b0, correction_position} <= {1'b0, since_done[decoder_layer]} + 9'd23);
    end
    branch_sum = 8'(patch_base.branch) + patch_position;
    rounds = 5'(branch_sum / 8'd12);
    slot_sum = 6'(patch_base.slot) + 6'(rounds);
    patch_count.branch <= 4'(branch_sum % 8'd12);
    if (slot_sum >= 6'd17) begin
      patch_count.slot <= 5'(slot_sum - 6'd17);
      patch_count.residue <= residue_step(patch_base.residue);
    end else begin
      patch_count.slot <= 5'(slot_sum);
      patch_count.residue <= patch_base.residue;
    end
  end

  outer_ring_address #(
    .DEINTERLEAVE(1'b1)
  ) u_patch_byd_address (
    .clk(clk),
    .layer(decoder_layer),
    .branch(patch_count.branch),
    .round_residue(patch_count.residue),
    .residue_offset(2'd3),
    .slot(patch_count.slot),
    .byte_address(patch_byd_address)
  );

  outer_ring_address #(
    .DEINTERLEAVE(1'b0)
  ) u_patch_byi_address (
    .clk(clk),
    .layer(decoder_layer),
    .branch(patch_count.branch),
    .round_residue(patch_count.residue),
    .residue_offset(2'd0),
    .slot(patch_count.slot),
    .byte_address(patch_byi_address)
  );

  // Output read address of each layer, valid two cycles after its count moves
  logic [11:0] output_address [3];
  logic [1:0]  output_fresh [3];

  for (genvar l = 0; l < 3; l++) begin : g_output_address
    outer_ring_address #(
      .DEINTERLEAVE(1'b0)
    ) u_output_address (
      .clk(clk),
      .layer(2'(l)),
      .branch(output_count[l].branch),
      .round_residue(output_count[l].residue),
      .residue_offset(2'd1),
      .slot(output_count[l].slot),
      .byte_address(output_address[l])
    );
  end

  // Output choice and the read under way
  logic        output_issue;
  logic [1:0]  output_layer;
  logic [3:0]  output_pipe;
  logic [1:0]  output_read_layer;
  logic [2:0]  output_lane;
  logic [19:0] output_base;
  logic [7:0]  output_lag;
  logic signed [20:0] output_position;
  logic [3:0]  output_frame;
  logic [7:0]  output_hold;

  // ---------------------------------------------------------------------------
  // Memories and their request registers
  // ---------------------------------------------------------------------------

  // Writes into the rings are one byte, repeated on all lanes and masked by a
  // one-hot lane register, so the wrapper inputs stay wires from flip-flops.
  logic        byd_enable;
  logic        byd_write;
  logic [8:0]  byd_word;
  logic [7:0]  byd_byte;
  logic [7:0]  byd_lanes;
  logic [63:0] byd_read_data;

  logic        byi_enable;
  logic        byi_write;
  logic [8:0]  byi_word;
  logic [63:0] byi_data;
  logic [7:0]  byi_lanes;
  logic [63:0] byi_read_data;

  function automatic logic [63:0] lane_mask(input logic [7:0] lanes);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[8 * lane +: 8] = {8{lanes[lane]}};
    end
    return mask;
  endfunction

  sram_sp_512x64 u_byd (
    .clk(clk),
    .enable(byd_enable),
    .write(byd_write),
    .address(byd_word),
    .write_data({8{byd_byte}}),
    .write_mask(lane_mask(byd_lanes)),
    .read_data(byd_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  sram_sp_512x64 u_byi (
    .clk(clk),
    .enable(byi_enable),
    .write(byi_write),
    .address(byi_word),
    .write_data(byi_data),
    .write_mask(lane_mask(byi_lanes)),
    .read_data(byi_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  function automatic logic [7:0] lane_byte(input logic [63:0] word, input logic [2:0] lane);
    return word[{lane, 3'd0} +: 8];
  endfunction

  function automatic logic [7:0] lane_one(input logic [2:0] lane);
    return 8'b1 << lane;
  endfunction

  // Patch pipeline
  logic [8:0]  patch_word;
  logic [2:0]  patch_lane;
  logic [7:0]  patch_value;
  logic [7:0]  patch_read;
  logic        patch_issue;
  logic        patch_write;

  assign patch_issue = (patch_stage == 3'd4);
  assign patch_write = (patch_stage == 3'd7);

  // One lane select for each memory's read data
  logic [2:0]  byd_read_lane;
  logic [7:0]  byd_read_byte;
  logic [2:0]  byi_read_lane;
  logic [7:0]  byi_read_byte;

  assign byd_read_lane = (sequence_stage == 3'd3) ? syndrome_lane : (sequence_stage == 3'd4) ? evict_lane : patch_lane;
  assign byd_read_byte = lane_byte(byd_read_data, byd_read_lane);
  assign byi_read_lane = (patch_write && patch_memory) ? patch_lane : output_lane;
  assign byi_read_byte = lane_byte(byi_read_data, byi_read_lane);
  assign patch_read = patch_memory ? byi_read_byte : byd_read_byte;
  // A patch may start whenever no arrival is ready, so patches also fit while the
  // look-ahead of a waiting byte settles. A patch is never interrupted by an arrival.
  assign patch_start = correction_valid && !cancel[decoder_layer] && !(event_valid && (quiet == 3'd4))
                       && (sequence_stage == 3'd0) && (patch_stage == 3'd0);

  // BYI arbitration: arrival write, patch, syndromes, decoder, output
  logic        arrival_byi;
  logic        patch_byi;
  logic        syndrome_request;
  logic        syndrome_write;
  logic [8:0]  syndrome_word;
  logic [63:0] syndrome_data;
  logic        syndrome_grant;
  logic        decoder_request;
  logic [8:0]  decoder_word;
  logic        decoder_grant;
  logic        output_want;

  assign arrival_byi = (sequence_stage == 3'd4);
  assign patch_byi = (patch_issue || patch_write) && patch_memory;
  assign syndrome_grant = syndrome_request && !arrival_byi && !patch_byi;
  assign decoder_grant = decoder_request && !arrival_byi && !patch_byi && !syndrome_request;
  assign output_issue = output_want && !arrival_byi && !patch_byi && !syndrome_request && !decoder_request && !arrival_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byd_enable <= 1'b0;
      byd_write <= 1'b0;
      byi_enable <= 1'b0;
      byi_write <= 1'b0;
    end else begin
      byd_enable <= 1'b0;
      byd_write <= 1'b0;
      byi_enable <= 1'b0;
      byi_write <= 1'b0;

      if (arrival_start && ahead_syndrome_byte) begin
        byd_enable <= 1'b1;
      end else if (sequence_stage == 3'd1) begin
        byd_enable <= 1'b1;
      end else if (sequence_stage == 3'd2) begin
        byd_enable <= 1'b1;
        byd_write <= 1'b1;
      end else if (patch_issue && !patch_memory) begin
        byd_enable <= 1'b1;
      end else if (patch_write && !patch_memory) begin
        byd_enable <= 1'b1;
        byd_write <= 1'b1;
      end

      if (arrival_byi) begin
        byi_enable <= 1'b1;
        byi_write <= 1'b1;
      end else if (patch_issue && patch_memory) begin
        byi_enable <= 1'b1;
      end else if (patch_write && patch_memory) begin
        byi_enable <= 1'b1;
        byi_write <= 1'b1;
      end else if (syndrome_grant) begin
        byi_enable <= 1'b1;
        byi_write <= syndrome_write;
      end else if (decoder_grant) begin
        byi_enable <= 1'b1;
      end else if (output_issue) begin
        byi_enable <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_start && ahead_syndrome_byte) begin
      byd_word <= ahead_syndrome_address[11:3];
    end else if (sequence_stage == 3'd1) begin
      byd_word <= evict_address[11:3];
      byd_byte <= arrival_value;
      byd_lanes <= lane_one(evict_address[2:0]);
    end else if (patch_issue && !patch_memory) begin
      byd_word <= patch_byd_address[11:3];
    end else if (patch_write && !patch_memory) begin
      byd_word <= patch_word;
      byd_byte <= patch_read ^ patch_value;
      byd_lanes <= lane_one(patch_lane);
    end

    if (arrival_byi) begin
      byi_word <= interleave_address[11:3];
      byi_data <= {8{byd_read_byte}};
      byi_lanes <= lane_one(interleave_address[2:0]);
    end else if (patch_issue && patch_memory) begin
      byi_word <= patch_byi_address[11:3];
    end else if (patch_write && patch_memory) begin
      byi_word <= patch_word;
      byi_data <= {8{patch_read ^ patch_value}};
      byi_lanes <= lane_one(patch_lane);
    end else if (syndrome_grant) begin
      byi_word <= syndrome_word;
      byi_data <= syndrome_data;
      byi_lanes <= '1;
    end else if (decoder_grant) begin
      byi_word <= decoder_word;
    end else if (output_issue) begin
      byi_word <= output_address[output_layer][11:3];
    end
  end

  // Sequence and patch stages, and the quiet count of the look-ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_stage <= 3'd0;
      patch_stage <= 3'd0;
      quiet <= 3'd0;
    end else begin
      if (arrival_start) begin
        sequence_stage <= 3'd1;
      end else if (sequence_stage != 3'd0) begin
        sequence_stage <= (sequence_stage == 3'd4) ? 3'd0 : sequence_stage + 3'd1;
      end
      if (patch_start) begin
        patch_stage <= 3'd1;
      end else if (patch_stage != 3'd0) begin
        patch_stage <= patch_stage + 3'd1;
      end
      if (look_event || !event_valid) begin
        quiet <= 3'd0;
      end else if (quiet != 3'd4) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_start) begin
      arrival_layer <= layer;
      arrival_value <= event_value;
      arrival_syndrome <= ahead_syndrome_byte;
      arrival_first <= ahead_syndrome_start;
      arrival_last <= ahead_syndrome_last;
      arrival_frame_start <= ahead_frame_start;
      syndrome_lane <= ahead_syndrome_address[2:0];
      evict_address <= ahead_evict_address;
      interleave_address <= ahead_interleave_address;
    end
    if (sequence_stage == 3'd1) begin
      evict_lane <= evict_address[2:0];
    end
    if (patch_start) begin
      patch_value <= correction_value;
    end
    if (patch_issue) begin
      patch_word <= patch_memory ? patch_byi_address[11:3] : patch_byd_address[11:3];
      patch_lane <= patch_memory ? patch_byi_address[2:0] : patch_byd_address[2:0];
    end
  end

  assign correction_accept = patch_write || (correction_valid && cancel[decoder_layer]);

  // ---------------------------------------------------------------------------
  // Syndromes
  // ---------------------------------------------------------------------------

  logic        prbs_load;
  logic [1:0]  prbs_layer;
  logic [14:0] prbs_state;
  logic        syndrome_done;
  logic [1:0]  syndrome_done_layer;

  rs_syndrome u_syndrome (
    .clk(clk),
    .rst_n(rst_n),
    .byte_valid((sequence_stage == 3'd3) && arrival_syndrome),
    .byte_value(byd_read_byte),
    .byte_layer(arrival_layer),
    .byte_first(arrival_first),
    .byte_last(arrival_last),
    .byte_frame_start(arrival_frame_start),
    .ready(syndrome_ready),
    .prbs_load(prbs_load),
    .prbs_layer(prbs_layer),
    .prbs_state(prbs_state),
    .abort(arrival_start && ahead_syndrome_abort),
    .abort_layer(layer),
    .memory_request(syndrome_request),
    .memory_write(syndrome_write),
    .memory_word(syndrome_word),
    .memory_data(syndrome_data),
    .memory_grant(syndrome_grant),
    .memory_read_data(byi_read_data),
    .done_valid(syndrome_done),
    .done_layer(syndrome_done_layer)
  );

  // ---------------------------------------------------------------------------
  // Packet positions and dispersal states
  // ---------------------------------------------------------------------------

  logic        engine_busy;
  logic        engine_done;
  logic [11:0] engine_quotient;
  logic [7:0]  engine_remainder;
  logic [14:0] engine_prbs;
  logic        engine_divide_start;
  logic        engine_prbs_start;
  logic [19:0] engine_dividend;
  logic        engine_result;
  logic        engine_dividing;
  logic        engine_stale;
  logic [1:0]  engine_layer;
  logic [11:0] engine_target;
  logic [3:0]  engine_catch;
  logic [1:0]  engine_pick;
  logic        engine_pick_divide;
  logic        engine_pick_valid;
  logic        prbs_want;
  logic [1:0]  prbs_scan;

  outer_position_engine u_position_engine (
    .clk(clk),
    .rst_n(rst_n),
    .divide_start(engine_divide_start),
    .dividend(engine_dividend),
    .prbs_start(engine_prbs_start),
    .packet(tracker_packet[engine_pick]),
    .busy(engine_busy),
    .done(engine_done),
    .quotient(engine_quotient),
    .remainder(engine_remainder),
    .prbs_state(engine_prbs)
  );

  // A packet wants its start state when its first byte has left the deinterleaver
  // locked and filled, the layer's generator is not carried over from a decoded
  // packet, and its syndromes have not started yet.
  // The layers are looked at in turn, one a cycle.
  always_comb begin
    prbs_want = started[prbs_scan] && tracker_valid[prbs_scan] && (tracker_byte[prbs_scan] != 8'd0)
                && (tracker_byte[prbs_scan] <= 8'(SYNDROME_LAG)) && (tracker_packet[prbs_scan] != 12'd0)
                && !prbs_ready[prbs_scan] && !active[prbs_scan]
                && (fill[prbs_scan] >= 12'(DEINTERLEAVE_BYTES) + 12'(tracker_byte[prbs_scan]))
                && (steady[prbs_scan] >= 5'(tracker_byte[prbs_scan] - 8'd1)) && locked[prbs_scan];
    engine_pick_valid = prbs_want;
    engine_pick_divide = 1'b0;
    engine_pick = prbs_scan;
    for (int l = 2; l >= 0; l--) begin
      if (divide_request[l]) begin
        engine_pick_valid = 1'b1;
        engine_pick_divide = 1'b1;
        engine_pick = 2'(l);
      end
    end
    engine_dividend = last_position[engine_pick];
  end

  assign engine_divide_start = !engine_busy && !engine_done && !engine_result && !arrival_start && engine_pick_valid && engine_pick_divide;
  assign engine_prbs_start = !engine_busy && !engine_done && !engine_result && !arrival_start && engine_pick_valid && !engine_pick_divide;

  // Result of a division: the packet and byte of the snapshot arrival, moved on by
  // the arrivals of that layer since then. The byte position itself is divided,
  // and because 2244 is 11 packets the deinterleaver's output is 11 packets back.
  logic [8:0]  engine_byte_sum;
  logic [7:0]  engine_byte;
  logic [11:0] engine_packet;
  logic [11:0] engine_packet_next;

  assign engine_packet = (engine_quotient >= 12'd11) ? engine_quotient - 12'd11 : engine_quotient + symbol_bytes[engine_layer] - 12'd11;
  logic        engine_apply;
  logic        prbs_fits;

  assign engine_byte_sum = 9'(engine_remainder) + 9'd1 + 9'(engine_catch);
  assign engine_byte = (engine_byte_sum >= 9'(PACKET_BYTES)) ? 8'(engine_byte_sum - 9'(PACKET_BYTES)) : engine_byte_sum[7:0];
  assign engine_packet_next = (engine_byte_sum < 9'(PACKET_BYTES)) ? engine_packet
                              : (engine_packet + 12'd1 == symbol_bytes[engine_layer]) ? 12'd0 : engine_packet + 12'd1;
  assign engine_apply = engine_result && !arrival_start;
  assign prbs_fits = tracker_valid[engine_layer] && (tracker_packet[engine_layer] == engine_target)
                     && (tracker_byte[engine_layer] <= 8'(SYNDROME_LAG)) && !active[engine_layer];

  assign prbs_load = engine_apply && !engine_dividing && prbs_fits;
  assign prbs_layer = engine_layer;
  assign prbs_state = engine_prbs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_result <= 1'b0;
      engine_dividing <= 1'b0;
      engine_stale <= 1'b0;
      engine_layer <= 2'd0;
      engine_target <= '0;
      engine_catch <= '0;
      prbs_scan <= 2'd0;
    end else begin
      prbs_scan <= (prbs_scan == 2'd2) ? 2'd0 : prbs_scan + 2'd1;
      if (engine_divide_start || engine_prbs_start) begin
        engine_dividing <= engine_divide_start;
        engine_stale <= 1'b0;
        engine_layer <= engine_pick;
        engine_target <= tracker_packet[engine_pick];
        engine_catch <= '0;
      end
      if (arrival_start && (layer == engine_layer) && engine_dividing && (engine_busy || engine_done || engine_result)) begin
        engine_catch <= engine_catch + 4'd1;
        if (event_jump || ahead_restart) begin
          engine_stale <= 1'b1;
        end
      end
      if (engine_done) begin
        engine_result <= 1'b1;
      end
      if (engine_apply) begin
        engine_result <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder and patches
  // ---------------------------------------------------------------------------

  logic       decoder_busy;
  logic       decoder_start;
  logic [1:0] decoder_pick;
  logic       decoder_pick_valid;
  logic       finish_valid;
  logic       finish_correctable;
  logic [3:0] finish_count;

  always_comb begin
    decoder_pick_valid = 1'b0;
    decoder_pick = 2'd0;
    for (int l = 2; l >= 0; l--) begin
      if (saved[l]) begin
        decoder_pick_valid = 1'b1;
        decoder_pick = 2'(l);
      end
    end
  end

  assign decoder_start = !decoder_busy && decoder_pick_valid && !finish_valid;

  rs_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .start(decoder_start),
    .start_layer(decoder_pick),
    .busy(decoder_busy),
    .memory_request(decoder_request),
    .memory_word(decoder_word),
    .memory_grant(decoder_grant),
    .memory_read_data(byi_read_data),
    .correction_valid(correction_valid),
    .correction_position(correction_position),
    .correction_value(correction_value),
    .correction_accept(correction_accept),
    .finish_valid(finish_valid),
    .finish_correctable(finish_correctable),
    .finish_count(finish_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_layer <= 2'd0;
      packet_done <= 1'b0;
      packet_corrected <= 4'd0;
      packet_failed <= 1'b0;
    end else begin
      if (decoder_start) begin
        decoder_layer <= decoder_pick;
      end
      packet_done <= finish_valid && !cancel[decoder_layer];
      packet_corrected <= (finish_valid && !cancel[decoder_layer]) ? finish_count : 4'd0;
      packet_failed <= finish_valid && !cancel[decoder_layer] && !finish_correctable;
    end
  end

  // Changes of the layer state that the look-ahead reads
  assign look_event = arrival_start || engine_apply || finish_valid;

  // ---------------------------------------------------------------------------
  // Layer state updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        started[l] <= 1'b0;
        arrival_count[l] <= '0;
        output_count[l] <= '0;
        packet_start[l] <= '0;
        fill[l] <= '0;
        lag[l] <= '0;
        last_position[l] <= '0;
        last_frame[l] <= '0;
        tracker_valid[l] <= 1'b0;
        tracker_packet[l] <= '0;
        tracker_byte[l] <= '0;
        locked[l] <= 1'b0;
        steady[l] <= '0;
        active[l] <= 1'b0;
        prbs_ready[l] <= 1'b0;
        pending[l] <= 1'b0;
        since_done[l] <= '0;
        divide_request[l] <= 1'b0;
        saved[l] <= 1'b0;
        cancel[l] <= 1'b0;
      end
    end else begin
      // Arrival bookkeeping
      if (arrival_start) begin
        started[layer] <= 1'b1;
        arrival_count[layer] <= ahead_next_count;
        fill[layer] <= (ahead_fill_before >= 12'(DEINTERLEAVE_BYTES + PACKET_BYTES)) ? ahead_fill_before : ahead_fill_before + 12'd1;
        last_position[layer] <= event_position;
        last_frame[layer] <= event_frame;
        locked[layer] <= event_locked;
        steady[layer] <= ahead_steady_next;

        if (ahead_restart) begin
          output_count[layer] <= ahead_count;
          lag[layer] <= 8'd0;
          if (pending[layer]) begin
            cancel[layer] <= 1'b1;
          end
          pending[layer] <= 1'b0;
          saved[layer] <= 1'b0;
        end else if (ahead_fill_before >= 12'(DEINTERLEAVE_BYTES + PACKET_BYTES)) begin
          // The ring slot now written held the oldest unread byte: skip it
          if (lag[layer] == 8'(PACKET_BYTES)) begin
            output_count[layer] <= ring_step(output_count[layer]);
          end else begin
            lag[layer] <= lag[layer] + 8'd1;
          end
        end

        if (ahead_tracker_now) begin
          if (ahead_byte_now == 8'(PACKET_BYTES - 1)) begin
            tracker_byte[layer] <= 8'd0;
            tracker_packet[layer] <= (ahead_packet_now + 12'd1 == symbol_bytes[layer]) ? 12'd0 : ahead_packet_now + 12'd1;
          end else begin
            tracker_byte[layer] <= ahead_byte_now + 8'd1;
          end
        end else if (event_jump || ahead_restart) begin
          tracker_valid[layer] <= 1'b0;
          divide_request[layer] <= 1'b1;
        end

        if (ahead_syndrome_start) begin
          active[layer] <= 1'b1;
          prbs_ready[layer] <= 1'b0;
        end else if (ahead_syndrome_last) begin
          active[layer] <= 1'b0;
          prbs_ready[layer] <= !ahead_syndrome_overrun;
        end else if (!ahead_tracker_now) begin
          active[layer] <= 1'b0;
          prbs_ready[layer] <= 1'b0;
        end

        if (ahead_syndrome_last && !ahead_syndrome_overrun) begin
          pending[layer] <= 1'b1;
          since_done[layer] <= 8'd0;
          packet_start[layer] <= ahead_completed;
        end else if (pending[layer] && (since_done[layer] != 8'hFF)) begin
          since_done[layer] <= since_done[layer] + 8'd1;
        end
      end

      // Output issue
      if (output_issue) begin
        output_count[output_layer] <= ring_step(output_count[output_layer]);
        lag[output_layer] <= lag[output_layer] - 8'd1;
      end

      // Position engine results
      if (engine_divide_start) begin
        divide_request[engine_pick] <= 1'b0;
      end
      if (engine_apply && engine_dividing && !engine_stale) begin
        tracker_valid[engine_layer] <= 1'b1;
        tracker_byte[engine_layer] <= engine_byte;
        tracker_packet[engine_layer] <= engine_packet_next;
      end
      if (engine_apply && engine_dividing && engine_stale) begin
        divide_request[engine_layer] <= 1'b1;
      end
      if (prbs_load) begin
        prbs_ready[engine_layer] <= 1'b1;
      end

      // Syndromes saved, decoder started and finished
      if (syndrome_done) begin
        saved[syndrome_done_layer] <= 1'b1;
      end
      if (decoder_start) begin
        saved[decoder_pick] <= 1'b0;
      end
      if (finish_valid) begin
        if (!cancel[decoder_layer]) begin
          pending[decoder_layer] <= 1'b0;
        end
        cancel[decoder_layer] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interleaved output
  // ---------------------------------------------------------------------------

  // The waits for a final packet compare counts that move only at the layer's own
  // arrivals and reads, which keep the layer from reading for four cycles anyway,
  // so they are taken from registers, as is the order of the lags.
  logic       output_ready [3];
  logic       output_blocked [3];
  logic       lag_greater [3][3];

  always_ff @(posedge clk) begin : output_waits
    logic [7:0] syndrome_index;
    for (int l = 0; l < 3; l++) begin
      // Index in its packet of the byte the syndromes read last
      syndrome_index = (tracker_byte[l] >= 8'(SYNDROME_LAG + 1)) ? tracker_byte[l] - 8'(SYNDROME_LAG + 1)
                                                                 : tracker_byte[l] + 8'(PACKET_BYTES - SYNDROME_LAG - 1);
      output_blocked[l] <= (pending[l] && ({1'b0, lag[l]} <= {1'b0, since_done[l]} + 9'd24))
                           || (active[l] && (syndrome_index >= 8'd180) && (lag[l] <= syndrome_index - 8'd179));
      for (int m = 0; m < 3; m++) begin
        lag_greater[l][m] <= (lag[l] > lag[m]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        output_fresh[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if ((arrival_start && (layer == 2'(l))) || (output_issue && (output_layer == 2'(l)))) begin
          output_fresh[l] <= 2'd0;
        end else if (output_fresh[l] != 2'd2) begin
          output_fresh[l] <= output_fresh[l] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      // The byte counted at D is written to BYI only in A4, so the layer waits for it
      output_ready[l] = started[l] && (lag[l] != 8'd0) && !((sequence_stage != 3'd0) && (arrival_layer == 2'(l)))
                        && !output_blocked[l] && (output_fresh[l] == 2'd2);
    end
    output_layer = 2'd0;
    output_want = 1'b0;
    for (int l = 0; l < 3; l++) begin
      if (output_ready[l] && (!output_want || lag_greater[l][output_layer])) begin
        output_want = 1'b1;
        output_layer = 2'(l);
      end
    end
    output_want = output_want && !byte_valid && (output_pipe == 4'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pipe <= '0;
      byte_valid <= 1'b0;
    end else begin
      output_pipe <= {output_pipe[2:0], output_issue};
      if (output_pipe[3]) begin
        byte_valid <= 1'b1;
      end else if (byte_ready) begin
        byte_valid <= 1'b0;
      end
    end
  end

  // Frame position of the byte: 2447 + lag bytes before the layer's last arrival,
  // brought into the frame while the read is under way
  always_ff @(posedge clk) begin
    if (output_issue) begin
      output_read_layer <= output_layer;
      output_lane <= output_address[output_layer][2:0];
      output_base <= last_position[output_layer];
      output_lag <= lag[output_layer];
      output_frame <= last_frame[output_layer];
    end
    // Wrap only the byte under way. output_position has no reset, and a negative start
    // value would otherwise keep the wrap step running and replace the frame load above.
    if (output_pipe[0]) begin
      output_position <= $signed({1'b0, output_base}) - 21'sd2447 - $signed({13'd0, output_lag});
    end else if ((output_pipe[2:1] != 2'b00) && (output_position < 0)) begin
      output_position <= output_position + $signed({1'b0, frame_bytes[output_read_layer]});
      output_frame <= output_frame - 4'd1;
    end
    if (output_pipe[2]) begin
      output_hold <= byi_read_byte;
    end
    if (output_pipe[3]) begin
      byte_value <= output_hold;
      byte_layer <= output_read_layer;
      byte_position <= output_position[19:0];
      byte_frame <= output_frame;
    end
  end

endmodule
