// ============================================================================
// rrs_hash_tb.sv
// Row hash against its formula and its inverse
// ============================================================================

module rrs_hash_tb;

    localparam integer KEYS = 200;
    localparam integer VALUES = 500;

    logic [63:0] key;
    logic [21:0] value;
    wire  [21:0] hash;
    wire  [21:0] back;

    rrs_hash dut (
        .key   (key),
        .value (value),
        .hash  (hash)
    );

    rrs_hash_inv dut_inv (
        .key   (key),
        .hash  (hash),
        .value (back)
    );

    // Formula of the specification, one round per loop pass
    function automatic logic [10:0] rotl11(input logic [10:0] v, input integer n);
        return (v << n) | (v >> (11 - n));
    endfunction

    function automatic logic [21:0] formula(input logic [21:0] x, input logic [63:0] k);
        logic [10:0] l;
        logic [10:0] r;
        logic [10:0] t;
        logic [10:0] f;
        logic [10:0] next_l;
        l = x[21:11];
        r = x[10:0];
        for (int i = 0; i < 3; i++) begin
            t = r ^ k[11 * i +: 11];
            f = t ^ (rotl11(t, 1) & rotl11(t, 2)) ^ rotl11(t, 5);
            next_l = r;
            r = l ^ f;
            l = next_l;
        end
        return {l, r};
    endfunction

    integer errors = 0;
    integer checks = 0;
    bit     seen [0:(1 << 22) - 1];
    logic [21:0] start;
    integer distinct;

    // reference vectors of the formula (key, value, hash)
    logic [63:0] vector_key   [0:2] = '{64'h9E37_79B9_7F4A_7C15, 64'hC2B2_AE3D_27D4_EB4F, 64'h0123_4567_89AB_CDEF};
    logic [21:0] vector_value [0:2] = '{22'h01_2345, 22'h3F_FFFF, 22'h2A_5A5A};
    logic [21:0] vector_hash  [0:2] = '{22'h3C_75B6, 22'h33_01F5, 22'h34_E59B};

    initial begin
        for (int n = 0; n < 3; n++) begin
            key = vector_key[n];
            value = vector_value[n];
            #1;
            checks++;
            if (hash !== vector_hash[n]) begin
                errors++;
                $display("ERROR vector %0d: hash %h, expected %h", n, hash, vector_hash[n]);
            end
        end

        // fixed keys of the row indirection table first
        for (int k = 0; k < KEYS; k++) begin
            case (k)
                0: key = 64'h0;
                1: key = 64'h9E37_79B9_7F4A_7C15;
                2: key = 64'hC2B2_AE3D_27D4_EB4F;
                3: key = 64'hFFFF_FFFF_FFFF_FFFF;
                default: key = {$urandom, $urandom};
            endcase
            for (int v = 0; v < VALUES; v++) begin
                value = (v < 4) ? {v[1:0], 20'd0} : $urandom;
                #1;
                checks++;
                if (hash !== formula(value, key)) begin
                    errors++;
                    if (errors < 10)
                        $display("ERROR key %h value %h: hash %h, formula %h", key, value, hash, formula(value, key));
                end
                if (back !== value) begin
                    errors++;
                    if (errors < 10)
                        $display("ERROR key %h value %h: inverse gives %h", key, value, back);
                end
            end
        end

        // no two of 65,536 consecutive values collide
        key = {$urandom, $urandom};
        start = $urandom;
        distinct = 0;
        for (int x = 0; x < (1 << 16); x++) begin
            value = start + x;
            #1;
            if (!seen[hash])
                distinct++;
            seen[hash] = 1'b1;
        end
        checks++;
        if (distinct != (1 << 16)) begin
            errors++;
            $display("ERROR only %0d distinct hashes", distinct);
        end

        if (errors == 0)
            $display("PASS rrs_hash: %0d checks", checks);
        else
            $display("FAIL rrs_hash: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
