`timescale 1ns/1ps
package cqm_registers_pkg;
  import cqm_ref_model_pkg::*;
  import cqm_scoreboard_pkg::*;

  typedef enum int {APB_DONE, APB_TIMED_OUT, APB_ABORTED} apb_status_t;

  // STANDARD RING LAYOUT
  // Ring r uses function r / 32 and vector offset r mod 32, and VEC_BASE[f] = 32 f, so its vector is r.
  function automatic logic [63:0] ring_base(int ring, int generation);
    return 64'h0000_0C00_0000_0000 | (64'(ring) << 22) | (64'(generation & 1) << 21);
  endfunction

  function automatic logic [63:0] ring_context(int ring, int log2_size, int log2_threshold, int log2_period,
                                                int generation = 0, bit enable = 1);
    return make_context(enable, ring_base(ring, generation), log2_size, 8'(ring >> 5), 5'(ring),
                        log2_threshold, log2_period);
  endfunction

  function automatic logic [38:0] map_word(int ring, bit engine, int queue);
    logic [63:0] hash;
    hash = mix64(64'h00C0_0C1E_0000_0000 | (64'(engine) << 16) | 64'(queue));
    return {1'b1, 10'(ring), hash[27:0]};
  endfunction

  class cqm_registers;

    virtual cqm_apb_if bus;
    cqm_scoreboard     sb;
    bit                trace;     // print every access

    // The testbench drives the pins: a class write through a virtual interface does not wake
    // the design's combinational logic in every simulator.
    bit                busy;
    bit                request_write;
    logic [15:0]       request_address;
    logic [31:0]       request_wdata;
    logic [31:0]       response_rdata;
    bit                response_error;
    apb_status_t       response_status;

    function new(virtual cqm_apb_if bus, cqm_scoreboard sb);
      this.bus = bus;
      this.sb  = sb;
      busy     = 0;
      trace    = 0;
    endfunction

    // BUS CYCLES
    // The setup phase starts at the next APB drive point, 0.5 ns after an edge.
    task access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit error, output apb_status_t status);
      request_write   = write;
      request_address = address;
      request_wdata   = wdata;
      busy            = 1;
      while (busy)
        @(posedge bus.apb_clk);
      rdata  = response_rdata;
      error  = response_error;
      status = response_status;
      if (trace)
        $display("%t apb %s %h %h error %0d %s", $realtime, write ? "write" : "read", address, write ? wdata : rdata,
                 error, status.name());
      check_result(write, address, rdata, error, status);
    endtask

    function void check_result(bit write, logic [15:0] address, logic [31:0] rdata, bit error, apb_status_t status);
      if (status == APB_TIMED_OUT)
        sb.fail($sformatf("APB access to %h never completed", address));
      if (status != APB_DONE)
        return;
      if ($isunknown({error, write ? 32'd0 : rdata}))
        sb.fail($sformatf("APB access to %h completed with unknown bits", address));
      if (error && !write && rdata != '0)
        sb.fail($sformatf("read of %h completed with an error but returned %h", address, rdata));
    endfunction

    task raw(input bit write, input logic [15:0] address, input logic [31:0] data,
             output logic [31:0] rdata, output bit error);
      apb_status_t status;
      register_t   target;
      access(write, address, data, rdata, error, status);
      target = decode_address(address);
      if (target.kind inside {REG_RING_CTX, REG_RING_STATE})
        sb.side_ops++;
    endtask

    // CHECKED ACCESSES
    // A write whose outcome the model predicts; the model takes it once it completes.
    task write(logic [15:0] address, logic [31:0] data);
      error_expect_t wanted;
      logic [31:0]   rdata;
      bit            error;
      wanted = sb.model.write_error(address);
      raw(1, address, data, rdata, error);
      if (wanted == ERR_YES && !error)
        sb.fail($sformatf("write of %h to %h completed without the expected error", data, address));
      if (wanted == ERR_NO && error)
        sb.fail($sformatf("write of %h to %h completed with an error", data, address));
      if (!error)
        sb.register_written(address, data);
    endtask

    // Reads a register and compares it with the model.
    task check(logic [15:0] address);
      logic [31:0]   value;
      logic [31:0]   mask;
      logic [31:0]   rdata;
      error_expect_t wanted;
      bit            error;
      sb.model.predict_read(address, value, mask, wanted);
      raw(0, address, 0, rdata, error);
      if (wanted == ERR_YES && !error)
        sb.fail($sformatf("read of %h completed without the expected error", address));
      if (wanted == ERR_NO && error)
        sb.fail($sformatf("read of %h completed with an error", address));
      if (!error) begin
        if (((rdata ^ value) & mask) != '0)
          sb.fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, rdata, value, mask));
        sb.model.note_read(address);
      end
    endtask

    task read(input logic [15:0] address, output logic [31:0] rdata);
      bit error;
      raw(0, address, 0, rdata, error);
      if (error)
        sb.fail($sformatf("read of %h completed with an error", address));
    endtask

    task write_refused(logic [15:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      raw(1, address, data, rdata, error);
      if (!error)
        sb.fail($sformatf("write of %h to %h completed without an error", data, address));
    endtask

    // TABLES
    task write_context(int ring, logic [63:0] value);
      write(ADDR_RING_CTX + 16'(8 * ring), value[31:0]);
      write(ADDR_RING_CTX + 16'(8 * ring) + 16'd4, value[63:32]);
    endtask

    task write_map(bit engine, int queue, logic [38:0] value);
      logic [15:0] address;
      address = (engine ? ADDR_MAP_TX : ADDR_MAP_RX) + 16'(8 * queue);
      write(address, value[31:0]);
      write(address + 16'd4, {25'd0, value[38:32]});
    endtask

    task map_queue(bit engine, int queue, int ring);
      write_map(engine, queue, map_word(ring, engine, queue));
    endtask

    task load_vec_bases(int first, int last);
      for (int f = first; f <= last; f++)
        write(ADDR_VEC_BASE + 16'(4 * f), 32'(32 * f));
    endtask

    task check_pair(logic [15:0] address);
      check(address);
      check(address + 16'd4);
    endtask

    task check_ring_state(int ring);
      check_pair(ADDR_RING_STATE + 16'(8 * ring));
    endtask

    task check_counters();
      check(ADDR_DROP_UNMAPPED_RX);
      check(ADDR_DROP_UNMAPPED_TX);
      for (int s = 0; s < SLICES; s++) begin
        check(ADDR_DROP_DISABLED + 16'(16 * s));
        check(ADDR_DROP_FULL + 16'(16 * s));
      end
      sb.model.counters_unsure = 0;
    endtask

    // The interface leaves the counters after a BIST open, so take what they read.
    task adopt_counters();
      logic [31:0] value;
      read(ADDR_DROP_UNMAPPED_RX, value);
      sb.model.drop_unmapped[0] = value;
      read(ADDR_DROP_UNMAPPED_TX, value);
      sb.model.drop_unmapped[1] = value;
      for (int s = 0; s < SLICES; s++) begin
        read(ADDR_DROP_DISABLED + 16'(16 * s), value);
        sb.model.drop_disabled[s] = value;
        read(ADDR_DROP_FULL + 16'(16 * s), value);
        sb.model.drop_full[s] = value;
      end
      sb.model.counters_unsure = 0;
    endtask

  endclass

endpackage
