module sch_deq_edge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        deq_req_valid,
    output wire        deq_req_ready,
    output wire        deq_valid,
    input  wire        deq_ready,
    output wire [39:0] deq_data,
    output wire        port_req_valid,
    input  wire        port_deq_valid,
    input  wire [39:0] port_deq_data,
    input  wire        port_deq_credit,
    output wire        taken
);

    reg        ready;
    reg        accepted;
    reg        credit;
    reg [8:0]  available;
    reg [2:0]  in_flight;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;
    reg        out_valid;
    reg [39:0] out_data;
    reg        taken_pulse;

    wire [8:0]   available_next;
    wire [3:0]   outstanding;
    wire         load;
    wire         empty;
    wire         push_if_load;
    wire         pop_if_load;
    wire [39:0]  head;
    wire [159:0] entries;
    wire [3:0]   entry_clk;
    wire         out_clk;

    genvar i;

    // request register at the pins

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= 1'b0;
            credit <= 1'b0;
        end else begin
            accepted <= deq_req_valid & ready;
            credit <= port_deq_credit;
        end
    end

    assign port_req_valid = accepted;

    // ready: an unclaimed heap entry and a free response slot

    // A ready cycle is a claim whether or not a request arrives in it, and
    // ready is never high in two cycles in a row, so a port takes at most one
    // request per heap issue slot.
    assign available_next = available + {8'd0, credit} - {8'd0, accepted};
    assign outstanding = {1'b0, in_flight} + {3'd0, accepted} + {1'b0, count} + {3'd0, out_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            available <= 9'd0;
            in_flight <= 3'd0;
        end else begin
            ready <= ~ready & (available_next != 9'd0) & (outstanding < 4'd5);
            available <= available_next;
            in_flight <= in_flight + {2'd0, accepted} - {2'd0, port_deq_valid};
        end
    end

    assign deq_req_ready = ready;

    // response queue, bypassed when empty

    // deq_ready drives the load enable of the output register without a
    // register of its own, so that a descriptor is taken exactly once. Every
    // state flop behind it only chooses between its loaded and held next value.
    assign load = ~out_valid | deq_ready;
    assign empty = count == 3'd0;

    assign push_if_load = port_deq_valid & ~empty;
    assign pop_if_load = ~empty;
    assign head = entries[read_pointer*40 +: 40];

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            reg [39:0] word;

            // An arrival is written at the write pointer even when it bypasses
            // the queue; that entry is free, and the gate then needs no deq_ready.
            sch_clock_gate u_gate (
                .clk(clk),
                .enable(port_deq_valid & (write_pointer == i)),
                .test_enable(scan_en),
                .gated_clk(entry_clk[i])
            );

            always @(posedge entry_clk[i]) begin
                word <= port_deq_data;
            end

            assign entries[i*40 +: 40] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else if (load) begin
            write_pointer <= write_pointer + {1'b0, push_if_load};
            read_pointer <= read_pointer + {1'b0, pop_if_load};
            count <= count + {2'd0, push_if_load} - {2'd0, pop_if_load};
        end else begin
            write_pointer <= write_pointer + {1'b0, port_deq_valid};
            count <= count + {2'd0, port_deq_valid};
        end
    end

    // output register at the pins

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            taken_pulse <= 1'b0;
        end else begin
            taken_pulse <= out_valid & deq_ready;
            if (load) begin
                out_valid <= ~empty | port_deq_valid;
            end
        end
    end

    sch_clock_gate u_out_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= empty ? port_deq_data : head;
    end

    assign deq_valid = out_valid;
    assign deq_data = out_data;
    assign taken = taken_pulse;

endmodule
