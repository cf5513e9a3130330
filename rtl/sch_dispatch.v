module sch_dispatch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [31:0] write_deadline,
    input  wire [39:0] write_data,
    output wire        credit_return,
    output wire        enq_valid,
    output wire [31:0] enq_deadline,
    output wire [39:0] enq_data,
    input  wire        enq_ready
);

    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;
    reg        send_valid;
    reg [71:0] send_entry;

    wire [575:0] entries;
    wire [7:0]   entry_clk;
    wire         send;

    genvar i;

    // entry store

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            reg [71:0] word;

            sch_clock_gate u_gate (
                .clk(clk),
                .enable(write & (write_pointer == i)),
                .test_enable(scan_en),
                .gated_clk(entry_clk[i])
            );

            always @(posedge entry_clk[i]) begin
                word <= {write_deadline, write_data};
            end

            assign entries[i*72 +: 72] = word;
        end
    endgenerate

    // An entry leaves whenever the partition is ready. A word sent in cycle t
    // is at the partition pins in t+1 and in its buffer at the end of t+2,
    // which the room that enq_ready reserves covers.
    assign send = (count != 4'd0) & enq_ready;
    assign credit_return = send;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, write} - {3'd0, send};
        end
    end

    // spine register to the partition

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_valid <= 1'b0;
        end else begin
            send_valid <= send;
        end
    end

    always @(posedge clk) begin
        send_entry <= entries[read_pointer*72 +: 72];
    end

    assign enq_valid = send_valid;
    assign enq_deadline = send_entry[71:40];
    assign enq_data = send_entry[39:0];

endmodule
