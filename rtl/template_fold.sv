module template_fold (
    input  logic [3:0] source_layer,
    input  logic [3:0] destination_layer,
    output logic       macro,
    output logic [6:0] address
);

    logic [3:0] distance;
    logic [2:0] back_distance;

    assign distance = destination_layer - source_layer;
    assign back_distance = source_layer[2:0] - destination_layer[2:0];

    always_comb begin
        if (distance == 4'd0) begin
            macro = source_layer[3];
            address = {1'b1, source_layer[2:0], 3'b000};
        end else if (distance == 4'd8) begin
            macro = source_layer[3];
            address = {1'b0, source_layer[2:0], 3'b000};
        end else if (!distance[3]) begin
            macro = 1'b0;
            address = {source_layer, distance[2:0]};
        end else begin
            macro = 1'b1;
            address = {destination_layer, back_distance};
        end
    end

endmodule
