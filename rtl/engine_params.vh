// =============================================================================
// engine_params.vh : bucket engine sizes and field constants
// =============================================================================

// Multiplier digit width (2, 3, 4 or 6)
localparam integer DIGIT_BITS = 2;

// Field words
localparam integer FIELD_BITS  = 384;
localparam integer DIGIT_COUNT = FIELD_BITS / DIGIT_BITS;
localparam [383:0] FIELD_P     = 384'h01ae3a4617c510eac63b05c06ca1493b1a22d9f300f5138f1ef3622fba094800170b5d44300000008508c00000000001;
localparam [383:0] FIELD_P_HIGH = FIELD_P >> 46;

// Batches and buckets
localparam integer BUCKET_COUNT = 128;
localparam integer BANK_ENTRIES = 64;
localparam integer INVERTER_STEP_LIMIT = 754;

// Montgomery constants for R = 2^384
localparam [383:0] MONT_ONE      = 384'h8d6661e2fdf49a4cf495bf803c84e87b4e97b76e7c63059f7db3a98a7d3ff251409f837fffffb102cdffffffffff68;
localparam [383:0] MONT_R3_MOD_P = 384'h1065ab4c0e7dda53f72540713590cb96a2a9516c804a20e2be8b1180449f513e50f4148be329585581f532f8815de20;
