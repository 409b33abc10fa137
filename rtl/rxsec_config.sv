// rxsec: 16 KB of staging
package rxsec_config;
  localparam int STAGING_BANKS = 8;
  localparam bit EARLY_START = 1'b1;
endpackage
