// AXI4-Lite master on the core clock, paced by axi_phase as the chip's master is
module owncheck_axi #(
  parameter int TIMEOUT_CYCLES = 2000
) (
  input  logic        clk_core,
  input  logic        axi_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  task automatic next_phase(output bit phase);
    @(negedge clk_core);
    phase = (axi_phase === 1'b1);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit timed_out);
    bit phase;
    bit address_taken;
    bit done;
    int count;
    done = 1'b0;
    data = 'x;
    response = 'x;
    do next_phase(phase); while (!phase);
    @(negedge clk_core);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    for (count = 0; !done && count < TIMEOUT_CYCLES; count++) begin
      next_phase(phase);
      if (phase) begin
        address_taken = arvalid && (arready === 1'b1);
        if (rvalid === 1'b1) begin
          data = rdata;
          response = rresp;
          done = 1'b1;
        end
        @(negedge clk_core);
        if (address_taken) arvalid = 1'b0;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
    timed_out = !done;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                       output bit timed_out);
    bit phase;
    bit address_taken;
    bit data_taken;
    bit done;
    int count;
    done = 1'b0;
    response = 'x;
    do next_phase(phase); while (!phase);
    @(negedge clk_core);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    for (count = 0; !done && count < TIMEOUT_CYCLES; count++) begin
      next_phase(phase);
      if (phase) begin
        address_taken = awvalid && (awready === 1'b1);
        data_taken = wvalid && (wready === 1'b1);
        if (bvalid === 1'b1) begin
          response = bresp;
          done = 1'b1;
        end
        @(negedge clk_core);
        if (address_taken) awvalid = 1'b0;
        if (data_taken) wvalid = 1'b0;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    timed_out = !done;
  endtask

endmodule
