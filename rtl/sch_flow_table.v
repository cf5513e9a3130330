module sch_flow_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_enable,
    input  wire [8:0]  read_flow,
    input  wire        word0_write,
    input  wire [8:0]  word0_flow,
    input  wire [31:0] word0_data,
    input  wire [8:0]  s3_flow,
    input  wire        s5_write,
    input  wire [8:0]  s5_flow,
    input  wire [31:0] s5_data,
    output wire [31:0] word0,
    output wire [31:0] word1,
    output wire        clear_done
);

    reg        sweeping;
    reg [8:0]  sweep_address;

    wire        write0;
    wire [8:0]  write0_address;
    wire [31:0] write0_data;
    wire        write1;
    wire [8:0]  write1_address;
    wire [31:0] write1_data;
    wire [31:0] read0_data;
    wire [31:0] read1_data;

    reg [31:0] word0_s2;
    reg [31:0] word1_s2;
    reg [31:0] word1_s3;
    reg [31:0] word1_s4;

    reg        valid6;
    reg        valid7;
    reg        valid8;
    reg [8:0]  flow6;
    reg [8:0]  flow7;
    reg [8:0]  flow8;
    reg [31:0] data6;
    reg [31:0] data7;
    reg [31:0] data8;

    wire hit5;
    wire hit6;
    wire hit7;
    wire hit8;

    // clear sweep after reset

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_address <= 9'd0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 9'd1;
            if (&sweep_address) begin
                sweeping <= 1'b0;
            end
        end
    end

    assign clear_done = ~sweeping;

    // macros: port A reads, port B writes

    assign write0 = sweeping | word0_write;
    assign write0_address = sweeping ? sweep_address : word0_flow;
    assign write0_data = sweeping ? 32'd0 : word0_data;

    assign write1 = sweeping | s5_write;
    assign write1_address = sweeping ? sweep_address : s5_flow;
    assign write1_data = sweeping ? 32'd0 : s5_data;

    sch_sram_2p_512x32 u_word0 (
        .clk(clk),
        .read(read_enable),
        .read_address(read_flow),
        .read_data(read0_data),
        .write(write0),
        .write_address(write0_address),
        .write_data(write0_data)
    );

    sch_sram_2p_512x32 u_word1 (
        .clk(clk),
        .read(read_enable),
        .read_address(read_flow),
        .read_data(read1_data),
        .write(write1),
        .write_address(write1_address),
        .write_data(write1_data)
    );

    always @(posedge clk) begin
        word0_s2 <= read0_data;
        word1_s2 <= read1_data;
        word1_s3 <= word1_s2;
    end

    // write forwarding

    // Word 1 is written five cycles after it is read. A read that meets a
    // write in flight to the same flow, or in the same cycle, takes the
    // youngest such write instead of the macro data. The write one stage
    // ahead is forwarded later, inside the finish-time loop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid6 <= 1'b0;
            valid7 <= 1'b0;
            valid8 <= 1'b0;
        end else begin
            valid6 <= s5_write;
            valid7 <= valid6;
            valid8 <= valid7;
        end
    end

    always @(posedge clk) begin
        flow6 <= s5_flow;
        flow7 <= flow6;
        flow8 <= flow7;
        data6 <= s5_data;
        data7 <= data6;
        data8 <= data7;
    end

    assign hit5 = s5_write & (s5_flow == s3_flow);
    assign hit6 = valid6 & (flow6 == s3_flow);
    assign hit7 = valid7 & (flow7 == s3_flow);
    assign hit8 = valid8 & (flow8 == s3_flow);

    always @(posedge clk) begin
        if (hit5) begin
            word1_s4 <= s5_data;
        end else if (hit6) begin
            word1_s4 <= data6;
        end else if (hit7) begin
            word1_s4 <= data7;
        end else if (hit8) begin
            word1_s4 <= data8;
        end else begin
            word1_s4 <= word1_s3;
        end
    end

    assign word0 = word0_s2;
    assign word1 = word1_s4;

endmodule
