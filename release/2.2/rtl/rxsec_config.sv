// rxsec: 16 KB of staging
package rxsec_config;
  localparam int STAGING_BANKS = 8;
  localparam bit EARLY_START = 1'b1;
  localparam int START_WORDS = 64;
endpackage
