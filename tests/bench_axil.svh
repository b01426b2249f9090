// Register port tasks of the project's own long-workload and reset-start
// benches, included inside the bench's module after tests/bench_harness.svh.
// The bench declares fail(text), AXIL_TIMEOUT (cfg_clk edges to wait) and
// OKAY. Drive on the falling clk edge and sample on the rising cfg_clk edge,
// so that neither domain of the block sees a change at its own edge. A ready
// or valid that is not 1 (0, or unknown in a four-state simulator) counts as
// not given.
task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
  logic address_done;
  logic data_done;
  int   waited;
  @(negedge clk);
  s_axil_awaddr = address;
  s_axil_awvalid = 1'b1;
  s_axil_wdata = data;
  s_axil_wstrb = 4'hF;
  s_axil_wvalid = 1'b1;
  address_done = 1'b0;
  data_done = 1'b0;
  waited = 0;
  while (!(address_done && data_done)) begin
    @(posedge cfg_clk);
    address_done = address_done || s_axil_awready === 1'b1;
    data_done = data_done || s_axil_wready === 1'b1;
    @(negedge clk);
    s_axil_awvalid = !address_done;
    s_axil_wvalid = !data_done;
    waited++;
    if (waited > AXIL_TIMEOUT) begin
      fail($sformatf("register write to %02h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      return;
    end
  end
  s_axil_bready = 1'b1;
  do begin
    @(posedge cfg_clk);
    waited++;
  end while (s_axil_bvalid !== 1'b1 && waited <= AXIL_TIMEOUT);
  if (s_axil_bvalid !== 1'b1) begin
    fail($sformatf("register write to %02h not answered", address));
  end else if (s_axil_bresp !== 2'(OKAY)) begin
    fail($sformatf("register write of %h to %02h answered %0d", data, address, s_axil_bresp));
  end
  @(negedge clk);
  s_axil_bready = 1'b0;
endtask

task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
  int waited;
  data = 'x;
  @(negedge clk);
  s_axil_araddr = address;
  s_axil_arvalid = 1'b1;
  waited = 0;
  do begin
    @(posedge cfg_clk);
    waited++;
  end while (s_axil_arready !== 1'b1 && waited <= AXIL_TIMEOUT);
  @(negedge clk);
  s_axil_arvalid = 1'b0;
  s_axil_rready = 1'b1;
  do begin
    @(posedge cfg_clk);
    waited++;
  end while (s_axil_rvalid !== 1'b1 && waited <= AXIL_TIMEOUT);
  if (s_axil_rvalid !== 1'b1) begin
    fail($sformatf("register read of %02h not answered", address));
  end else if (s_axil_rresp !== 2'(OKAY)) begin
    fail($sformatf("register read of %02h answered %0d", address, s_axil_rresp));
  end else begin
    data = s_axil_rdata;
  end
  @(negedge clk);
  s_axil_rready = 1'b0;
endtask

task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string name);
  logic [31:0] value;
  reg_read(address, value);
  if ((value & mask) !== (expected & mask)) begin
    fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  end
endtask
