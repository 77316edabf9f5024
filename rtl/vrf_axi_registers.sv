module vrf_axi_registers (
  input  logic        aclk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        compress_enable,
  output logic        read_enable,
  output logic        count_enable,
  output logic        write_first,
  output logic [7:0]  starvation_limit,

  input  logic [4:0]  status,
  input  logic [31:0] beats,
  input  logic [31:0] elements,
  input  logic [31:0] dones,
  input  logic [31:0] reads,
  input  logic [31:0] replays,
  input  logic [31:0] mismatches
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register word indices (byte offset / 4)
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] READ_PRIO = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] BEATS = 10'h004;
  localparam logic [9:0] ELEMENTS = 10'h005;
  localparam logic [9:0] DONES = 10'h006;
  localparam logic [9:0] READS = 10'h007;
  localparam logic [9:0] REPLAYS = 10'h008;
  localparam logic [9:0] MISMATCH = 10'h009;

  typedef enum logic [3:0] {
    SELECT_CTRL,
    SELECT_READ_PRIO,
    SELECT_STATUS,
    SELECT_BEATS,
    SELECT_ELEMENTS,
    SELECT_DONES,
    SELECT_READS,
    SELECT_REPLAYS,
    SELECT_MISMATCH,
    SELECT_NONE
  } select_t;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [2:0]  write_low;
  logic [7:0]  write_high;
  logic [1:0]  write_strobe;
  logic        write;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  logic        read_held;
  select_t     read_select;
  select_t     select_next;
  logic        rvalid_next;

  logic [2:0]  control;

  assign s_axi_awready = awready_q & reset_n;
  assign s_axi_wready = wready_q & reset_n;
  assign s_axi_bvalid = bvalid_q & reset_n;
  assign s_axi_arready = arready_q & reset_n;
  assign s_axi_rvalid = rvalid_q & reset_n;

  // write channel, address and data in either order
  assign write = address_held & data_held;
  assign address_held_next = (s_axi_awvalid & s_axi_awready) | (address_held & !write);
  assign data_held_next = (s_axi_wvalid & s_axi_wready) | (data_held & !write);
  assign bvalid_next = write | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_index <= '0;
      write_low <= '0;
      write_high <= '0;
      write_strobe <= '0;
      s_axi_bresp <= OKAY;
    end else begin
      awready_q <= !address_held_next & !bvalid_next;
      wready_q <= !data_held_next & !bvalid_next;
      bvalid_q <= bvalid_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      if (s_axi_awvalid & s_axi_awready) begin
        write_index <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid & s_axi_wready) begin
        write_low <= s_axi_wdata[2:0];
        write_high <= s_axi_wdata[15:8];
        write_strobe <= s_axi_wstrb[1:0];
      end
      if (write) begin
        s_axi_bresp <= (write_index == CTRL || write_index == READ_PRIO) ? OKAY : SLVERR;
      end
    end
  end

  // control registers
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      control <= 3'b111;
      write_first <= 1'b0;
      starvation_limit <= 8'h10;
    end else if (write) begin
      if (write_index == CTRL && write_strobe[0]) begin
        control <= write_low;
      end
      if (write_index == READ_PRIO && write_strobe[0]) begin
        write_first <= write_low[0];
      end
      if (write_index == READ_PRIO && write_strobe[1]) begin
        starvation_limit <= write_high;
      end
    end
  end

  assign compress_enable = control[0];
  assign read_enable = control[1];
  assign count_enable = control[2];

  // read channel
  always_comb begin
    case (s_axi_araddr[11:2])
      CTRL:      select_next = SELECT_CTRL;
      READ_PRIO: select_next = SELECT_READ_PRIO;
      STATUS:    select_next = SELECT_STATUS;
      BEATS:     select_next = SELECT_BEATS;
      ELEMENTS:  select_next = SELECT_ELEMENTS;
      DONES:     select_next = SELECT_DONES;
      READS:     select_next = SELECT_READS;
      REPLAYS:   select_next = SELECT_REPLAYS;
      MISMATCH:  select_next = SELECT_MISMATCH;
      default:   select_next = SELECT_NONE;
    endcase
  end

  assign rvalid_next = read_held | (s_axi_rvalid & !s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_held <= 1'b0;
      read_select <= SELECT_NONE;
      s_axi_rresp <= OKAY;
    end else begin
      read_held <= s_axi_arvalid & s_axi_arready;
      arready_q <= !(s_axi_arvalid & s_axi_arready) & !rvalid_next;
      rvalid_q <= rvalid_next;
      if (s_axi_arvalid & s_axi_arready) begin
        read_select <= select_next;
      end
      if (read_held) begin
        s_axi_rresp <= (read_select == SELECT_NONE) ? SLVERR : OKAY;
      end
    end
  end

  // the counters and status are clk registers, sampled through this mux only
  always_ff @(posedge aclk) begin
    if (read_held) begin
      case (read_select)
        SELECT_CTRL:      s_axi_rdata <= {29'd0, control};
        SELECT_READ_PRIO: s_axi_rdata <= {16'd0, starvation_limit, 7'd0, write_first};
        SELECT_STATUS:    s_axi_rdata <= {27'd0, status};
        SELECT_BEATS:     s_axi_rdata <= beats;
        SELECT_ELEMENTS:  s_axi_rdata <= elements;
        SELECT_DONES:     s_axi_rdata <= dones;
        SELECT_READS:     s_axi_rdata <= reads;
        SELECT_REPLAYS:   s_axi_rdata <= replays;
        SELECT_MISMATCH:  s_axi_rdata <= mismatches;
        default:          s_axi_rdata <= '0;
      endcase
    end
  end

endmodule
