// rxsec: 16 KB of staging
package rxsec_config;
  localparam int STAGING_BANKS = 8;
endpackage
