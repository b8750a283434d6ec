// Constants, random numbers, SA records and reporting for the Tamarack-SAC bench

// sizes as built
localparam int PIN_DEPTH    = 48;
localparam int SETS         = 128;
localparam int TAGS         = 16;
localparam int SLOTS        = TAGS * SETS;

// context status codes
localparam bit [2:0] ST_OK            = 3'd0;
localparam bit [2:0] ST_CORRECTED     = 3'd1;
localparam bit [2:0] ST_UNCORRECTABLE = 3'd2;
localparam bit [2:0] ST_FILL_ERROR    = 3'd3;
localparam bit [2:0] ST_MALFORMED     = 3'd4;

// register offsets
localparam bit [11:0] R_ID         = 12'h000;
localparam bit [11:0] R_CONFIG     = 12'h004;
localparam bit [11:0] R_CTRL       = 12'h008;
localparam bit [11:0] R_STATUS     = 12'h00C;
localparam bit [11:0] R_BASE_LO    = 12'h010;
localparam bit [11:0] R_BASE_HI    = 12'h014;
localparam bit [11:0] R_AXI_ATTR   = 12'h018;
localparam bit [11:0] R_INVALIDATE = 12'h020;
localparam bit [11:0] R_ERR_INJECT = 12'h024;
localparam bit [11:0] R_COUNTERS   = 12'h040;

// counter numbers, offset R_COUNTERS + 4 * number
localparam int C_LOOKUPS        = 0;
localparam int C_CONTEXTS       = 1;
localparam int C_RELEASES       = 2;
localparam int C_STRAY_RELEASES = 3;
localparam int C_FILLS          = 4;
localparam int C_FILL_ERRORS    = 5;
localparam int C_WRITEBACKS     = 6;
localparam int C_WB_ERRORS      = 7;
localparam int C_ECC_CORRECTED  = 8;
localparam int C_ECC_FAILED     = 9;
localparam int C_MALFORMED      = 10;
localparam int C_MERGES         = 11;
localparam int COUNTERS         = 12;

localparam bit [31:0] CONFIG_VALUE = {12'd0, 4'd4, 8'd16, 8'(PIN_DEPTH)};

// block version under test (+version=N): 1 for releases 1.0 to 1.4, 2 for release 1.5
int block_version = 1;

function automatic bit [31:0] id_value();
  return 32'h5AC0_0000 | 32'(block_version[15:0]);
endfunction

// From version 2 a DOUBLE write to ERR_INJECT with bit A equal to bit B is answered ERROR and ignored
function automatic bit inject_refused(input bit [31:0] value);
  return block_version >= 2 && value[17] && value[6:0] == value[14:8];
endfunction

// AXI response codes
localparam bit [1:0] RESP_OKAY   = 2'b00;
localparam bit [1:0] RESP_EXOKAY = 2'b01;
localparam bit [1:0] RESP_SLVERR = 2'b10;
localparam bit [1:0] RESP_DECERR = 2'b11;

localparam bit [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

// reporting
real   watchdog_ns;
bit    bench_ready = 1'b0;
bit    reset_checks = 1'b0;
int    core_resets = 0;
int    error_count = 0;
int    error_limit;
string test_name;

task automatic fail(input string message);
  error_count = error_count + 1;
  $display("BENCH FAIL %0t ns [%s] %s", $realtime, test_name, message);
  if (error_count >= error_limit) begin
    $display("BENCH FAIL stopping after %0d errors", error_count);
    $finish;
  end
endtask

task automatic note(input string message);
  $display("%0t ns [%s] %s", $realtime, test_name, message);
endtask

// splitmix64 finalizer, shared with the reference model
function automatic bit [63:0] finalize64(input bit [63:0] value);
  bit [63:0] z;
  z = value;
  z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
  return z ^ (z >> 31);
endfunction

bit [63:0] rng_state;

function automatic bit [63:0] rand64();
  rng_state = rng_state + GOLDEN;
  return finalize64(rng_state);
endfunction

function automatic bit [31:0] rand32();
  bit [63:0] value;
  value = rand64();
  return value[31:0];
endfunction

function automatic bit rand_bit();
  bit [63:0] value;
  value = rand64();
  return value[0];
endfunction

function automatic int unsigned rnd(input int unsigned count);
  if (count == 0)
    return 0;
  return int'(rand64() % 64'(count));
endfunction

function automatic int rnd_range(input int low, input int high);
  if (high <= low)
    return low;
  return low + int'(rnd(high - low + 1));
endfunction

function automatic bit chance(input int percent);
  return rnd(100) < percent;
endfunction

function automatic bit [255:0] rand256();
  return {rand64(), rand64(), rand64(), rand64()};
endfunction

// SA records: word i of SA s is finalize64(seed + GOLDEN * (4 * s + i + 1))
bit [63:0] table_seed;

function automatic bit [255:0] base_record(input bit [23:0] sa);
  bit [255:0] record;
  for (int i = 0; i < 4; i++)
    record[64*i +: 64] = finalize64(table_seed + GOLDEN * (64'(sa) * 4 + 64'(i) + 1));
  return record;
endfunction

// SA pool: sa_index = {tag, set}, with the tag taken from a fixed table
bit [16:0] pool_tags [TAGS];
int        tag_number [1 << 17];

task automatic init_pool();
  pool_tags = '{17'h00000, 17'h00001, 17'h1FFFF, 17'h0AAAA, 17'h15555, 17'h00006, 17'h10000, 17'h0F0F0,
                17'h12345, 17'h1E1E1, 17'h00100, 17'h08000, 17'h13579, 17'h02468, 17'h1FFFE, 17'h0C3C3};
  for (int i = 0; i < (1 << 17); i++)
    tag_number[i] = -1;
  for (int t = 0; t < TAGS; t++)
    tag_number[pool_tags[t]] = t;
endtask

function automatic bit [23:0] slot_sa(input int slot);
  return {pool_tags[slot / SETS], 7'(slot % SETS)};
endfunction

function automatic int sa_slot(input bit [23:0] sa);
  if (tag_number[sa[23:7]] < 0)
    return -1;
  return tag_number[sa[23:7]] * SETS + int'(sa[6:0]);
endfunction

function automatic bit [23:0] pool_sa(input int tag_index, input int set_index);
  return slot_sa(tag_index * SETS + set_index);
endfunction

// record fields
function automatic bit [127:0] rec_key(input bit [255:0] record);
  return record[127:0];
endfunction

function automatic bit [63:0] rec_seq(input bit [255:0] record);
  return record[191:128];
endfunction

// context word from its fields
function automatic bit [287:0] make_context(input bit [127:0] key, input bit [63:0] number, input bit [255:0] record,
                                            input bit [2:0] status, input bit [63:0] lookup);
  bit [287:0] result;
  result = '0;
  if (status != ST_FILL_ERROR && status != ST_MALFORMED) begin
    result[127:0]   = key;
    result[191:128] = number;
    result[223:192] = record[223:192];
    result[224]     = record[232];
    result[228:225] = record[227:224];
  end
  result[231:229] = status;
  result[255:232] = lookup[23:0];
  result[287:256] = lookup[55:24];
  return result;
endfunction

function automatic bit [63:0] make_lookup(input bit [23:0] sa, input bit [31:0] tag, input bit outbound,
                                          input bit [6:0] reserved);
  return {reserved, outbound, tag, sa};
endfunction

// inbound extension: the context's number, and the number the SA keeps afterwards
function automatic bit [63:0] inbound_number(input bit [63:0] stored, input bit [31:0] received);
  bit [31:0] distance;
  distance = received - stored[31:0];
  return stored + {{32{distance[31]}}, distance};
endfunction

function automatic bit [63:0] inbound_stored(input bit [63:0] stored, input bit [31:0] received);
  bit [31:0] distance;
  distance = received - stored[31:0];
  return ($signed(distance) > 0) ? inbound_number(stored, received) : stored;
endfunction

function automatic string hex288(input bit [287:0] value);
  return $sformatf("%072h", value);
endfunction
