// rxsec_s32: 32 KB of staging
package rxsec_config;
  localparam int STAGING_BANKS = 16;
endpackage
