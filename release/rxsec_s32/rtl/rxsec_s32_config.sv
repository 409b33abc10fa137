// rxsec_s32: 32 KB of staging
package rxsec_config;
  localparam int STAGING_BANKS = 16;
  localparam bit EARLY_START = 1'b1;
  localparam int START_WORDS = 256;
endpackage
