`ifndef SRAM_ACTIVITY_PACKAGE
`define SRAM_ACTIVITY_PACKAGE
// Every model records what its ports registered at the last rising edge, so that a bench can check
// when each port is enabled without reaching into the design. Both model files carry this package.
package sram_activity;

    typedef struct packed {
        logic        enable;
        logic        write;
        logic [15:0] address;
    } port_state;

    string     names[$];
    port_state port0[$];
    port_state port1[$];

    function automatic int attach(string name);
        names.push_back(name);
        port0.push_back('0);
        port1.push_back('0);
        return names.size() - 1;
    endfunction

endpackage
`endif

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg                  csb0_reg;
    reg                  web0_reg;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg [DATA_WIDTH-1:0] dout0;

    reg                  csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;
    reg [DATA_WIDTH-1:0] dout1;

    integer byte_index;
    integer activity;

    initial activity = sram_activity::attach($sformatf("%m"));

    // input registers
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
        sram_activity::port0[activity] = {!csb0, !web0, 16'(addr0)};
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
        sram_activity::port1[activity] = {!csb1, 1'b0, 16'(addr1)};
    end

    // port 0 write or read
    // The output is unknown during a write, as on the macro, so a capture of it shows up.
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (wmask0_reg[byte_index]) begin
                    mem[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
                end
            end
            dout0 <= {DATA_WIDTH{1'bx}};
        end else if (!csb0_reg) begin
            dout0 <= mem[addr0_reg];
        end
    end

    // port 1 read
    // A read of the word port 0 writes in the same cycle returns unknown data.
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
                dout1 <= {DATA_WIDTH{1'bx}};
            end else begin
                dout1 <= mem[addr1_reg];
            end
        end
    end

endmodule
