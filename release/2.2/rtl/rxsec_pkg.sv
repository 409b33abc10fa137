package rxsec_pkg;

  // Staging: 256 words of 8 bytes a bank, the bank count from the design's configuration
  localparam int STAGING_BANKS = rxsec_config::STAGING_BANKS;
  localparam int BANK_W = $clog2(STAGING_BANKS);
  localparam int STAGING_WORDS = 256 * STAGING_BANKS;
  localparam int ADDR_W = $clog2(STAGING_WORDS);
  localparam int PTR_W = ADDR_W + 1;

  localparam int TAGS = 16;
  localparam int TAG_W = 4;
  localparam int CONTEXTS = 16;
  localparam int SESSIONS = 4;
  localparam int KEYMAP_W = 32 * 5;

  // One MPDU in staging, kept by the parser from allocation until the drain frees it
  typedef struct packed {
    logic [PTR_W-1:0] base_ptr;
    logic [PTR_W-1:0] payload_ptr;
    logic [PTR_W-1:0] end_ptr;
    logic [5:0]       hdr_bytes;
    logic [13:0]      body_bytes;
    logic             decrypt;
    logic             gcmp;
    logic             session_candidate;
    logic [3:0]       replay_class;
    logic             length_error;
    logic             no_key;
    logic             unsupported;
    logic [47:0]      pn;
    logic [11:0]      sn;
    logic [3:0]       fragment;
    logic [3:0]       tid;
    logic [3:0]       ctx;
    logic [1:0]       link;
    logic             group;
    logic             retry;
    logic [1:0]       key_id;
    logic             more_frag;
    logic             protected_frame;
    logic [1:0]       frame_type;
    logic [15:0]      arrival;
  } mpdu_info_t;

  // Work order for a crypto lane
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [PTR_W-1:0] payload_ptr;
    logic [13:0]      body_bytes;
    logic             gcmp;
    logic [3:0]       ctx;
    logic [103:0]     nonce;
    logic [239:0]     aad;
    logic [4:0]       aad_bytes;
  } lane_job_t;

endpackage
