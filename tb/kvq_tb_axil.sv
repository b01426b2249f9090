// AXI4-Lite master for the register port, with the slave's rule checks
module kvq_tb_axil (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        checks_on,
  input  longint      cycle,
  input  logic [3:0]  write_strobe,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [7:0]  s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [7:0]  s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  output int          errors,
  output longint      address_cycle,
  output longint      data_cycle,
  output longint      write_cycle
);

  localparam int TIMEOUT = 2000;

  // transfer outcome besides the four response codes
  localparam int ABANDONED = 4;
  localparam int TIMED_OUT = 5;

  int         writes_open;
  int         data_open;
  int         reads_open;
  logic       b_waiting;
  logic [1:0] b_waiting_code;
  logic       r_waiting;
  logic [33:0] r_waiting_payload;
  logic       reset_low;

  initial begin
    errors = 0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: register port: %s", cycle, text);
    errors++;
  endtask

  // Drive on the falling clk edge and sample on the rising cfg_clk edge, so
  // that neither clock domain of the block sees a change at its own edge.
  task automatic write(input logic [7:0] address, input logic [31:0] data, output int response);
    logic address_done;
    logic data_done;
    int waited;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = write_strobe;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = TIMED_OUT;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = ABANDONED;
        return;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        address_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        data_cycle = cycle;
      end
      if (address_done && data_done) begin
        write_cycle = cycle;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to %02h not accepted", address));
        return;
      end
      @(negedge clk);
      s_axil_awvalid = s_axil_awvalid && !address_done;
      s_axil_wvalid = s_axil_wvalid && !data_done;
    end
    await_response(address, waited, response);
  endtask

  // The address and the data go out apart: one half first, and the other
  // gap cfg_clk cycles after the first was taken.
  task automatic write_apart(input logic [7:0] address, input logic [31:0] data, input logic data_first, input int gap,
                             output int response);
    int waited;
    waited = 0;
    response = TIMED_OUT;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = write_strobe;
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      if ((half == 0) == data_first) begin
        s_axil_wvalid = 1'b1;
      end else begin
        s_axil_awvalid = 1'b1;
      end
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          response = ABANDONED;
          return;
        end
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
          if (s_axil_awvalid) begin
            address_cycle = cycle;
          end else begin
            data_cycle = cycle;
          end
          if (half == 1) begin
            write_cycle = cycle;
          end
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("write to %02h not accepted", address));
          return;
        end
      end
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (half == 0) begin
        repeat (gap) @(posedge cfg_clk);
      end
    end
    await_response(address, waited, response);
  endtask

  task automatic await_response(input logic [7:0] address, input int waited, output int response);
    s_axil_bready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        response = ABANDONED;
        break;
      end
      if (s_axil_bvalid) begin
        response = int'(s_axil_bresp);
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to %02h not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output int response);
    @(negedge clk);
    read_now(address, data, response);
  endtask

  // for a caller already on a falling clk edge
  task automatic read_now(input logic [7:0] address, output logic [31:0] data, output int response);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    response = TIMED_OUT;
    data = 'x;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        response = ABANDONED;
        return;
      end
      if (s_axil_arready) begin
        address_cycle = cycle;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of %02h not accepted", address));
        return;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        response = ABANDONED;
        break;
      end
      if (s_axil_rvalid) begin
        response = int'(s_axil_rresp);
        data = s_axil_rdata;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of %02h not answered", address));
        break;
      end
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // slave rules
  always @(posedge cfg_clk) begin
    if (!checks_on) begin
      writes_open <= 0;
      data_open <= 0;
      reads_open <= 0;
      b_waiting <= 1'b0;
      r_waiting <= 1'b0;
      reset_low <= 1'b0;
    end else if (!cfg_rst_n) begin
      if (reset_low && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("cfg_rst_n low but awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                       s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      writes_open <= 0;
      data_open <= 0;
      reads_open <= 0;
      b_waiting <= 1'b0;
      r_waiting <= 1'b0;
      reset_low <= 1'b1;
    end else begin
      reset_low <= 1'b0;
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("handshake output unknown");
      end
      if (b_waiting && (!s_axil_bvalid || s_axil_bresp !== b_waiting_code)) begin
        fail("bvalid fell or bresp changed before bready");
      end
      if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_waiting_payload)) begin
        fail("rvalid fell or read data changed before rready");
      end
      if (s_axil_bvalid && (writes_open == 0 || data_open == 0)) begin
        fail("write response without a write");
      end
      if (s_axil_rvalid && reads_open == 0) begin
        fail("read data without a read");
      end
      writes_open <= writes_open + int'(s_axil_awvalid && s_axil_awready) - int'(s_axil_bvalid && s_axil_bready);
      data_open <= data_open + int'(s_axil_wvalid && s_axil_wready) - int'(s_axil_bvalid && s_axil_bready);
      reads_open <= reads_open + int'(s_axil_arvalid && s_axil_arready) - int'(s_axil_rvalid && s_axil_rready);
      b_waiting <= s_axil_bvalid && !s_axil_bready;
      b_waiting_code <= s_axil_bresp;
      r_waiting <= s_axil_rvalid && !s_axil_rready;
      r_waiting_payload <= {s_axil_rresp, s_axil_rdata};
    end
  end

endmodule
