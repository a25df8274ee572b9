`timescale 1ns/1ps

module apb_tb;

  // CLOCKS AND RESETS
  reg          clk = 1'b0;
  reg          apb_pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          apb_presetn = 1'b0;

  always #0.4444 clk = ~clk;

  initial begin
    #1.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  wire core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  // DUT CONNECTIONS
  reg  [11:0]  apb_paddr = 12'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         run;
  wire [191:0] channel_config;
  wire         table_request;
  wire [1:0]   table_select;
  wire         table_write;
  wire [7:0]   table_index;
  wire [31:0]  table_wdata;
  reg  [31:0]  rc_table_rdata = 32'd0;
  reg  [31:0]  twiddle_table_rdata = 32'd0;
  reg  [31:0]  sine_table_rdata = 32'd0;
  reg          core_idle = 1'b1;
  reg          rsvd_seen = 1'b0;
  reg          desc_error = 1'b0;
  reg          sos_error = 1'b0;

  rxfft_apb dut (
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .test_mode           (1'b0),
    .run                 (run),
    .channel_config      (channel_config),
    .table_request       (table_request),
    .table_select        (table_select),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .rc_table_rdata      (rc_table_rdata),
    .twiddle_table_rdata (twiddle_table_rdata),
    .sine_table_rdata    (sine_table_rdata),
    .core_idle           (core_idle),
    .rsvd_seen           (rsvd_seen),
    .desc_error          (desc_error),
    .sos_error           (sos_error)
  );

  integer seed = 1;
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // REFERENCE REGISTERS AND TABLES
  reg        model_run = 1'b0;
  reg [27:0] model_channel [0:5];
  reg [2:0]  model_sticky = 3'd0;
  reg [31:0] model_table [0:2][0:255];

  // OPEN TRANSFER
  // At most one APB transfer is open. The core must perform it at most once,
  // while it is open, with its own address, direction and data.
  reg        transfer_open = 1'b0;
  reg [11:0] transfer_address;
  reg        transfer_write;
  reg [31:0] transfer_wdata;
  integer    transfer_performed = 0;
  reg        transfer_refusal;          // the core refuses it (unmapped or table closed)
  reg [31:0] transfer_expected;
  reg        transfer_reset_hit = 1'b0;
  reg        table_expected = 1'b0;
  integer    performed_total = 0;
  integer    table_total = 0;

  function automatic bit mapped(input [11:0] address);
    reg [9:0] word;
    word = address[11:2];
    mapped = (word == 10'd0) || (word == 10'd1) || (word >= 10'd16 && word <= 10'd21) || (word >= 10'd256);
  endfunction

  // CORE SIDE MONITOR
  // Follows every core cycle as the register block does: reset, event sets,
  // then the access that the core performs in that cycle.
  integer since_request = 9;
  reg [1:0] request_select;
  reg [7:0] request_index;

  always @(posedge clk) begin
    reg [9:0] word;
    reg       is_table;
    reg       open_table;
    reg [2:0] clear;
    integer   select;
    integer   c;

    if (table_request !== table_expected)
      fail($sformatf("table_request is %b, expected %b", table_request, table_expected));
    table_expected = 1'b0;
    if (table_request) begin
      table_total = table_total + 1;
      since_request = 1;
      request_select = table_select;
      request_index = table_index;
      if (table_write)
        model_table[table_select][table_index] = table_wdata;
    end else if (since_request < 9) begin
      since_request = since_request + 1;
    end

    if (!core_rst_n) begin
      model_run = 1'b0;
      model_sticky = 3'd0;
      for (c = 0; c < 6; c = c + 1)
        model_channel[c] = 28'd0;
    end else begin
      clear = 3'd0;
      if (dut.core_link_rst_n && (dut.register_go || dut.table_go)) begin
        performed_total = performed_total + 1;
        if (!transfer_open)
          fail("core performs an access that no transfer asked for");
        else if (transfer_performed != 0)
          fail("core performs an access twice");
        else if ({dut.held_address, dut.held_write} !== {transfer_address[11:2], transfer_write}
                 || (transfer_write && dut.held_wdata !== transfer_wdata))
          fail("core performs an access with the wrong address or data");
        transfer_performed = transfer_performed + 1;

        word = transfer_address[11:2];
        is_table = (word >= 10'd256);
        open_table = is_table && !model_run && core_idle;
        transfer_refusal = !mapped(transfer_address) || (is_table && !open_table);
        transfer_expected = 32'd0;
        if (open_table) begin
          table_expected = 1'b1;
          select = word[9:8] - 1;
          transfer_expected = transfer_write ? 32'd0 : model_table[select][word[7:0]];
        end else if (!transfer_refusal && transfer_write) begin
          if (word == 10'd0)
            model_run = transfer_wdata[0];
          if (word == 10'd1)
            clear = transfer_wdata[3:1];
          if (word >= 10'd16 && word <= 10'd21)
            model_channel[word - 16] = transfer_wdata[27:0];
        end else if (!transfer_refusal) begin
          if (word == 10'd0)
            transfer_expected = {31'd0, model_run};
          if (word == 10'd1)
            transfer_expected = {28'd0, model_sticky, core_idle};
          if (word >= 10'd16 && word <= 10'd21)
            transfer_expected = {4'd0, model_channel[word - 16]};
        end
      end
      model_sticky = (model_sticky & ~clear) | {sos_error, desc_error, rsvd_seen};
    end
  end

  // Register outputs follow the reference at every core edge.
  always @(negedge clk) begin
    integer c;
    if (run !== model_run)
      fail("run differs from CTRL.RUN");
    for (c = 0; c < 6; c = c + 1)
      if (channel_config[c*32 +: 32] !== {4'd0, model_channel[c]})
        fail($sformatf("channel_config %0d differs from CHANNEL %0d", c, c));
  end

  // TABLE UNITS
  // Each unit drives garbage until the third cycle after a read request, then the entry.
  always @(negedge clk) begin
    reg [31:0] garbage;
    garbage = $urandom;
    rc_table_rdata = (request_select == 2'd0 && since_request >= 3) ? model_table[0][request_index] : garbage;
    twiddle_table_rdata = (request_select == 2'd1 && since_request >= 3) ? model_table[1][request_index] : ~garbage;
    sine_table_rdata = (request_select == 2'd2 && since_request >= 3) ? model_table[2][request_index] : garbage ^ 32'h5a5a5a5a;
  end

  // STATUS EVENTS AND IDLE
  // A sticky bit set in the cycle that clears it must stay set.
  integer event_rate = 60;
  integer forced_sets = 0;
  reg     force_on_clear = 1'b1;

  always @(negedge clk) begin
    rsvd_seen = ($urandom_range(0, event_rate) == 0);
    desc_error = ($urandom_range(0, event_rate) == 0);
    sos_error = ($urandom_range(0, event_rate) == 0);
    if (force_on_clear && dut.register_write && dut.is_status && dut.held_wdata[3]) begin
      sos_error = 1'b1;
      forced_sets = forced_sets + 1;
    end
    if ($urandom_range(0, 199) == 0)
      core_idle = ~core_idle;
  end

  // APB SIDE
  integer pclk_edges = 0;
  integer last_reset_edge = 0;
  reg     reset_seen = 1'b0;

  always @(posedge apb_pclk) begin
    pclk_edges = pclk_edges + 1;
    if (!(rst_n && apb_presetn))
      last_reset_edge = pclk_edges;
  end

  always @(posedge apb_pclk or negedge apb_pclk)
    if (!apb_presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("pready or pslverr driven during APB reset");

  always @(negedge apb_presetn) begin
    #0.01;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
      fail("pready or pslverr still driven as the APB reset falls");
  end

  always @(negedge rst_n or negedge apb_presetn)
    if (transfer_open)
      transfer_reset_hit = 1'b1;

  // Counts of transfers and outcomes
  integer transfers = 0;
  integer refused_link = 0;
  integer refused_core = 0;
  integer aborted = 0;
  integer first_after_reset = 0;
  integer parity_core [0:1];
  integer parity_apb [0:1];

  task automatic transfer(input [11:0] address, input bit write, input [31:0] data);
    integer setup_edge;
    integer waited;
    bit     early;
    transfer_address = address;
    transfer_write = write;
    transfer_wdata = data;
    transfer_performed = 0;
    transfer_reset_hit = 1'b0;
    transfer_refusal = 1'b0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    transfer_open = 1'b1;
    @(posedge apb_pclk);
    #0.1;
    setup_edge = pclk_edges;
    early = (setup_edge - last_reset_edge <= 4) || !(rst_n && apb_presetn);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited = waited + 1;
    end while (!apb_pready && apb_presetn && waited < 100);
    transfers = transfers + 1;

    if (!apb_presetn || transfer_reset_hit && !apb_pready) begin
      aborted = aborted + 1;
    end else if (!apb_pready) begin
      fail($sformatf("transfer to %h never ends", address));
    end else if (early) begin
      refused_link = refused_link + 1;
      if (!apb_pslverr || transfer_performed != 0)
        fail($sformatf("transfer to %h %0d cycles after a reset not refused", address, setup_edge - last_reset_edge));
    end else if (transfer_reset_hit) begin
      if (!apb_pslverr && transfer_performed != 1)
        fail("transfer cut by a reset ends without error but was not performed");
    end else begin
      if (transfer_performed != 1)
        fail($sformatf("transfer to %h performed %0d times", address, transfer_performed));
      else if (apb_pslverr !== transfer_refusal)
        fail($sformatf("transfer to %h pslverr %b, expected %b", address, apb_pslverr, transfer_refusal));
      else if (!write && !apb_pslverr && apb_prdata !== transfer_expected)
        fail($sformatf("read of %h gave %h, expected %h", address, apb_prdata, transfer_expected));
      if (apb_pslverr)
        refused_core = refused_core + 1;
    end

    @(negedge apb_pclk);
    transfer_open = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // TRAFFIC
  task automatic random_transfer();
    integer pick;
    reg [11:0] address;
    reg [31:0] data;
    pick = $urandom_range(0, 99);
    data = $urandom;
    if (pick < 10)
      address = 12'h000;
    else if (pick < 25)
      address = 12'h004;
    else if (pick < 50)
      address = 12'h040 + 12'($urandom_range(0, 5) * 4);
    else if (pick < 60)
      address = ($urandom_range(0, 1) == 1) ? 12'($urandom_range(2, 15) * 4) : 12'($urandom_range(22, 255) * 4);
    else
      address = 12'($urandom_range(256, 1023) * 4);
    address[1:0] = 2'($urandom);
    // Keep RUN mostly clear so that table accesses are often open.
    if (address[11:2] == 10'd0)
      data[0] = ($urandom_range(0, 3) == 0);
    transfer(address, $urandom_range(0, 1), data);
  endtask

  task automatic burst(input integer count);
    integer index;
    for (index = 0; index < count; index = index + 1) begin
      random_transfer();
      if ($urandom_range(0, 3) == 0)
        repeat ($urandom_range(1, 3)) @(negedge apb_pclk);
    end
  endtask

  // Asserts one reset while a transfer is in flight, holds it, releases it
  // inside a high phase of apb_pclk and starts a transfer whose setup phase
  // is the first cycle after the release.
  task automatic reset_in_traffic(input bit core_reset);
    integer delay;
    integer parity;
    delay = $urandom_range(0, 60000);
    parity = dut.request_toggle;
    if (core_reset)
      parity_core[parity] = parity_core[parity] + 1;
    else
      parity_apb[parity] = parity_apb[parity] + 1;
    fork
      random_transfer();
      begin
        #(delay * 1ps);
        if (core_reset)
          rst_n = 1'b0;
        else
          apb_presetn = 1'b0;
      end
    join
    repeat ($urandom_range(2, 12)) begin
      if ($urandom_range(0, 1) && core_reset)
        random_transfer();
      else
        @(negedge apb_pclk);
    end
    @(posedge apb_pclk);
    #1;
    if (core_reset)
      rst_n = 1'b1;
    else
      apb_presetn = 1'b1;
    first_after_reset = first_after_reset + 1;
    random_transfer();
    burst($urandom_range(0, 3));
  endtask

  // SEQUENCE
  initial begin
    integer index;
    integer round;
    integer c;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    parity_core[0] = 0;
    parity_core[1] = 0;
    parity_apb[0] = 0;
    parity_apb[1] = 0;
    for (c = 0; c < 6; c = c + 1)
      model_channel[c] = 28'd0;
    for (index = 0; index < 256; index = index + 1) begin
      model_table[0][index] = $urandom;
      model_table[1][index] = $urandom;
      model_table[2][index] = $urandom;
    end

    #37.1;
    rst_n = 1'b1;
    #13.7;
    apb_presetn = 1'b1;
    repeat (8) @(negedge apb_pclk);

    // Directed accesses
    transfer(12'h000, 1'b1, 32'h0);
    transfer(12'h040, 1'b1, 32'hffff_ffff);
    transfer(12'h040, 1'b0, 32'h0);
    transfer(12'h057, 1'b1, 32'h0123_4567);
    transfer(12'h054, 1'b0, 32'h0);
    transfer(12'h058, 1'b1, 32'h1);
    transfer(12'h008, 1'b0, 32'h0);
    transfer(12'h3fc, 1'b1, 32'h1);
    core_idle = 1'b1;
    for (index = 0; index < 8; index = index + 1) begin
      transfer(12'h400 + 12'(index * 4), 1'b1, $urandom);
      transfer(12'h800 + 12'(index * 4), 1'b1, $urandom);
      transfer(12'hc00 + 12'(index * 4), 1'b1, $urandom);
      transfer(12'h400 + 12'(index * 4), 1'b0, 32'h0);
      transfer(12'h800 + 12'(index * 4), 1'b0, 32'h0);
      transfer(12'hffc - 12'(index * 4), 1'b0, 32'h0);
    end
    transfer(12'h000, 1'b1, 32'h1);
    transfer(12'h404, 1'b1, 32'h1);
    transfer(12'h404, 1'b0, 32'h0);
    transfer(12'h000, 1'b1, 32'h0);
    transfer(12'h004, 1'b1, 32'he);
    transfer(12'h004, 1'b0, 32'h0);

    // Sticky bits without random events: clear, then a set that meets a clear
    event_rate = 1 << 30;
    force_on_clear = 1'b0;
    repeat (4) @(negedge apb_pclk);
    transfer(12'h004, 1'b1, 32'he);
    transfer(12'h004, 1'b0, 32'h0);
    force_on_clear = 1'b1;
    transfer(12'h004, 1'b1, 32'h8);
    transfer(12'h004, 1'b0, 32'h0);
    force_on_clear = 1'b0;
    transfer(12'h004, 1'b1, 32'h8);
    transfer(12'h004, 1'b0, 32'h0);
    force_on_clear = 1'b1;
    event_rate = 60;

    // Random traffic with resets of each domain alone
    burst(200);
    for (round = 0; round < 24; round = round + 1) begin
      burst($urandom_range(0, 5) * 2 + round % 2);
      reset_in_traffic(round % 4 < 2);
    end
    burst(100);

    // Final read-back of every register
    transfer(12'h000, 1'b0, 32'h0);
    for (c = 0; c < 6; c = c + 1)
      transfer(12'h040 + 12'(c * 4), 1'b0, 32'h0);

    if (parity_core[0] == 0 || parity_core[1] == 0 || parity_apb[0] == 0 || parity_apb[1] == 0)
      fail($sformatf("reset parities not all seen: core %0d/%0d, APB %0d/%0d",
                     parity_core[0], parity_core[1], parity_apb[0], parity_apb[1]));
    if (forced_sets == 0)
      fail("no sticky set met a clear");

    $display("apb: %0d transfers, %0d performed by the core, %0d table requests, %0d refused by the core, %0d refused after a reset, %0d cut by a reset",
             transfers, performed_total, table_total, refused_core, refused_link, aborted);
    $display("apb: resets with request parity 0/1: core %0d/%0d, APB %0d/%0d, set-on-clear cases %0d",
             parity_core[0], parity_core[1], parity_apb[0], parity_apb[1], forced_sets);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
