module fme_tb_egress
  import fme_ref_pkg::*;
  import fme_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eg_tvalid,
  output logic         eg_tready,
  input  logic [511:0] eg_tdata,
  input  logic [63:0]  eg_tkeep,
  input  logic         eg_tlast,
  input  logic [31:0]  eg_tuser
);

  // settings, written by the test
  int ready_percent = 100;
  int stall = 0;
  int stall_after_beat = -1;
  int stall_after_length = 0;

  // packet being received
  entry_t      packet[$];
  int          beats = 0;
  bit [31:0]   crc = '1;
  bit          stalled = 1'b0;
  logic [511:0] stalled_data = '0;
  logic [63:0] stalled_keep = '0;
  logic        stalled_last = 1'b0;
  logic [31:0] stalled_user = '0;
  int          open_cycles = 0;
  int          reset_cycles = 0;

  // statistics
  longint entries = 0;
  longint beats_total = 0;
  longint packets = 0;
  longint partial_beats = 0;
  longint discarded = 0;
  longint last_beat_cycle = 0;
  longint first_beat_cycle = 0;
  real    last_beat_ns = 0.0;

  initial begin
    eg_tready = 1'b0;
  end

  function automatic void defaults();
    ready_percent = 100;
    stall = 0;
    stall_after_beat = -1;
    stall_after_length = 0;
  endfunction

  function automatic int kept_entries(logic [63:0] keep);
    for (int n = 1; n <= 4; n++) begin
      if (keep == {64{1'b1}} >> (64 - 16 * n)) begin
        return n;
      end
    end
    return 0;
  endfunction

  function automatic void take_beat();
    int count;
    count = kept_entries(eg_tkeep);
    if (count == 0) begin
      model.error($sformatf("cycle %0d: tkeep %h is not a run of whole entries from entry 0", cycle, eg_tkeep));
      count = 4;
    end
    if (count < 4) begin
      partial_beats++;
      if (eg_tlast !== 1'b1) begin
        model.error($sformatf("cycle %0d: partial beat (tkeep %h) without tlast", cycle, eg_tkeep));
      end
    end
    if (eg_tlast !== 1'b1 && eg_tuser !== '0) begin
      model.error($sformatf("cycle %0d: tuser %h on a beat without tlast", cycle, eg_tuser));
    end
    for (int b = 0; b < 16 * count; b++) begin
      crc = model.crc_byte(crc, eg_tdata[8 * b +: 8]);
    end
    for (int k = 0; k < count; k++) begin
      packet.push_back(eg_tdata[128 * k +: 128]);
    end
    beats++;
    beats_total++;
    if (beats == stall_after_beat) begin
      stall = stall_after_length;
      stall_after_beat = -1;
    end
    entries += count;
    model.count_ships += count;
    if (first_beat_cycle == 0) begin
      first_beat_cycle = cycle + 1;
    end
    last_beat_cycle = cycle + 1;
    last_beat_ns = $realtime;
    if (beats >= PACKET_BEATS && eg_tlast !== 1'b1) begin
      model.error($sformatf("cycle %0d: packet runs past %0d beats without tlast", cycle, PACKET_BEATS));
    end
    if (eg_tlast === 1'b1) begin
      if (eg_tuser !== ~crc) begin
        model.error($sformatf("cycle %0d: packet of %0d beats has tuser %h, crc-32 is %h", cycle, beats, eg_tuser, ~crc));
      end
      foreach (packet[i]) begin
        model.shipped(packet[i], cycle + 1);
      end
      packets++;
      packet.delete();
      beats = 0;
      crc = '1;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      // the receiver shares rst_n, so an open packet is dropped
      if (beats > 0) begin
        discarded++;
      end
      packet.delete();
      beats = 0;
      crc = '1;
      stalled = 1'b0;
      open_cycles = 0;
      eg_tready = 1'b0;
      reset_cycles++;
      if (reset_cycles > 2 && eg_tvalid !== 1'b0) begin
        model.error("eg_tvalid not low in core reset");
      end
    end else begin
      reset_cycles = 0;
      if (stall > 0) begin
        eg_tready = 1'b0;
        stall--;
      end else begin
        eg_tready = $urandom_range(99) < ready_percent;
      end
      if ($isunknown(eg_tvalid)) begin
        model.error("eg_tvalid unknown");
      end
      if (stalled && (eg_tvalid !== 1'b1 || eg_tdata !== stalled_data || eg_tkeep !== stalled_keep ||
                      eg_tlast !== stalled_last || eg_tuser !== stalled_user)) begin
        model.error($sformatf("cycle %0d: beat withdrawn or changed before eg_tready", cycle));
      end
      if (eg_tvalid === 1'b1 && eg_tready) begin
        take_beat();
      end
      stalled = eg_tvalid === 1'b1 && !eg_tready;
      stalled_data = eg_tdata;
      stalled_keep = eg_tkeep;
      stalled_last = eg_tlast;
      stalled_user = eg_tuser;

      // entries arriving less than 32 cycles apart keep a packet open, so allow four of those gaps per beat
      if (beats > 0 && eg_tready && eg_tvalid !== 1'b1) begin
        open_cycles++;
        if (open_cycles == 200) begin
          model.error($sformatf("cycle %0d: packet of %0d beats had no beat for 200 cycles", cycle, beats));
        end
      end else if (eg_tvalid === 1'b1) begin
        open_cycles = 0;
      end
    end
  end

endmodule
