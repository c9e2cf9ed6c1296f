// ============================================================================
// rrs_hash.v
// Keyed three-round Feistel bijection on 22 bits
// ============================================================================

module rrs_hash (
    input  wire [63:0] key,
    input  wire [21:0] value,
    output wire [21:0] hash
);

    // Round function
    function [10:0] mix;
        input [10:0] half;
        input [10:0] round_key;
        reg   [10:0] t;
        begin
            t = half ^ round_key;
            mix = t ^ ({t[9:0], t[10]} & {t[8:0], t[10:9]}) ^ {t[5:0], t[10:6]};
        end
    endfunction

    wire [10:0] left0;
    wire [10:0] right0;
    wire [10:0] right1;
    wire [10:0] right2;
    wire [10:0] right3;

    assign left0 = value[21:11];
    assign right0 = value[10:0];

    // Rounds 0 to 2
    assign right1 = left0 ^ mix(right0, key[10:0]);
    assign right2 = right0 ^ mix(right1, key[21:11]);
    assign right3 = right1 ^ mix(right2, key[32:22]);

    assign hash = {right2, right3};

endmodule
