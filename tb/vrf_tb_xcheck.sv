module palisade_vrf_xcheck_tb;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  integer phase = 0;

  reg rst_n = 1'b0;
  reg aresetn = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  reg in_valid = 1'b0;
  wire in_ready;
  reg [511:0] in_data = 512'h0;
  reg [15:0] in_mask = 16'h0;
  reg [4:0] in_reg = 5'h0;
  reg cmd_valid = 1'b0;
  wire cmd_ready;
  reg [4:0] cmd_reg = 5'h0;
  reg [4:0] cmd_beats = 5'h0;
  wire done_valid;
  reg done_ready = 1'b1;
  wire [4:0] done_reg;
  wire [8:0] done_count;
  reg rd_valid = 1'b0;
  wire rd_ready;
  reg [4:0] rd_reg = 5'h0;
  reg [3:0] rd_beat = 4'h0;
  reg rd_source = 1'b0;
  wire rd_data_valid;
  wire rd_data_source;
  wire [511:0] rd_data;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'h0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'h0;
  reg [3:0] s_axi_wstrb = 4'h0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'h0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  palisade_vrf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_mask(in_mask),
    .in_reg(in_reg),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_reg(cmd_reg),
    .cmd_beats(cmd_beats),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_reg(done_reg),
    .done_count(done_count),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_reg(rd_reg),
    .rd_beat(rd_beat),
    .rd_source(rd_source),
    .rd_data_valid(rd_data_valid),
    .rd_data_source(rd_data_source),
    .rd_data(rd_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // aclk rises with every other clk rising edge
  always begin
    #0.625;
    phase = phase + 1;
    clk = phase[0];
    aclk = ((phase + 1) >> 1) & 1;
  end

  integer errors = 0;
  integer checked = 0;
  integer dones = 0;
  integer responses = 0;
  integer axi_responses = 0;
  reg checking = 1'b0;

  task check_bit(input value, input [8*16-1:0] name);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR %0t: %0s is %b after reset", $realtime, name, value);
        end
      end
    end
  endtask

  task check_vector(input [31:0] value, input [31:0] width_mask, input [8*16-1:0] name);
    begin
      if ((^(value & width_mask)) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR %0t: %0s is %h while its valid is high", $realtime, name, value);
        end
      end
    end
  endtask

  // outputs judged just before each clk edge
  always @(posedge clk) begin
    if (checking) begin
      checked = checked + 1;
      check_bit(in_ready, "in_ready");
      check_bit(cmd_ready, "cmd_ready");
      check_bit(rd_ready, "rd_ready");
      check_bit(done_valid, "done_valid");
      check_bit(rd_data_valid, "rd_data_valid");
      check_bit(s_axi_awready, "s_axi_awready");
      check_bit(s_axi_wready, "s_axi_wready");
      check_bit(s_axi_bvalid, "s_axi_bvalid");
      check_bit(s_axi_arready, "s_axi_arready");
      check_bit(s_axi_rvalid, "s_axi_rvalid");
      if (rd_data_valid === 1'b1) begin
        responses = responses + 1;
        check_bit(rd_data_source, "rd_data_source");
      end
      if (done_valid === 1'b1 && done_ready === 1'b1) begin
        dones = dones + 1;
      end
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        axi_responses = axi_responses + 1;
      end
      if (done_valid === 1'b1) begin
        check_vector({18'h0, done_count, done_reg}, 32'h3FFF, "done_reg/count");
      end
      if (s_axi_bvalid === 1'b1) begin
        check_vector({30'h0, s_axi_bresp}, 32'h3, "s_axi_bresp");
      end
      if (s_axi_rvalid === 1'b1) begin
        check_vector({30'h0, s_axi_rresp}, 32'h3, "s_axi_rresp");
      end
    end
  end

  task cycle;
    begin
      @(posedge clk);
      #0.3;
    end
  endtask

  task send_command(input [4:0] register_number, input [4:0] beats);
    begin
      cmd_reg = register_number;
      cmd_beats = beats;
      cmd_valid = 1'b1;
      #0.5;
      while (cmd_ready !== 1'b1) begin
        cycle;
        #0.5;
      end
      cycle;
      cmd_valid = 1'b0;
    end
  endtask

  task send_beat(input [4:0] register_number, input [15:0] mask, input [31:0] seed);
    integer s;
    begin
      for (s = 0; s < 16; s = s + 1) begin
        in_data[32*s +: 32] = seed * 16 + s;
      end
      in_mask = mask;
      in_reg = register_number;
      in_valid = 1'b1;
      #0.5;
      while (in_ready !== 1'b1) begin
        cycle;
        #0.5;
      end
      cycle;
      in_valid = 1'b0;
    end
  endtask

  task send_read(input [4:0] register_number, input [3:0] beat, input source);
    begin
      rd_reg = register_number;
      rd_beat = beat;
      rd_source = source;
      rd_valid = 1'b1;
      #0.5;
      while (rd_ready !== 1'b1) begin
        cycle;
        #0.5;
      end
      cycle;
      rd_valid = 1'b0;
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge aclk);
      #0.3;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      repeat (40) begin
        @(posedge aclk);
        if (s_axi_awready === 1'b1) begin
          #0.3 s_axi_awvalid = 1'b0;
        end
        if (s_axi_wready === 1'b1) begin
          #0.3 s_axi_wvalid = 1'b0;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address);
    begin
      @(posedge aclk);
      #0.3;
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      repeat (20) begin
        @(posedge aclk);
        if (s_axi_arready === 1'b1) begin
          #0.3 s_axi_arvalid = 1'b0;
        end
      end
      s_axi_arvalid = 1'b0;
    end
  endtask

  integer b;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (10) cycle;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (3) cycle;
    checking = 1'b1;
    repeat (4) cycle;

    send_command(5'd1, 5'd1);
    send_beat(5'd1, 16'h0013, 1);
    repeat (12) cycle;
    send_read(5'd1, 4'd0, 1'b0);
    send_command(5'd2, 5'd16);
    for (b = 0; b < 16; b = b + 1) begin
      send_beat(5'd2, 16'hFFFF, b + 2);
    end
    send_read(5'd2, 4'd3, 1'b1);
    send_read(5'd2, 4'd5, 1'b0);
    send_command(5'd3, 5'd0);
    axi_write(12'h004, 32'h0000_2001);
    axi_read(12'h008);
    axi_read(12'h014);
    axi_write(12'h010, 32'h1);
    axi_read(12'h030);
    repeat (60) cycle;

    $display("sim-x: %0d cycles judged, %0d dones, %0d read responses, %0d AXI4-Lite responses, %0d errors",
             checked, dones, responses, axi_responses, errors);
    if (errors == 0 && checked > 100 && dones == 3 && responses == 3 && axi_responses >= 4) begin
      $display("SIM-X PASS");
    end else begin
      $display("SIM-X FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("sim-x: watchdog");
    $display("SIM-X FAIL");
    $finish;
  end

endmodule
