// Frame, GMP and packet constants of the block
package odusar_pkg;

  // ODU2 frame as delivered by the framer
  localparam int ROW_WORDS        = 239;
  localparam int ROWS             = 4;
  localparam int FRAME_WORDS      = ROW_WORDS * ROWS;
  localparam int LINE_ROW_CYCLES  = 255;
  localparam int LINE_GAP_CYCLES  = LINE_ROW_CYCLES - ROW_WORDS;
  localparam int SLOTS            = 8;
  localparam int MULTIFRAME       = 8;

  // GMP for one tributary slot of ODTU2.1
  localparam int GMP_PSERVER      = 15232;
  localparam int GMP_CM_BITS      = 14;
  localparam int GMP_CN_BITS      = 10;
  localparam int GMP_ACC_BITS     = 15;
  localparam int CM_NOMINAL       = 15168;

  // Overhead bytes, numbered from bits 127:120 of word 0 of a row
  localparam int OH_MFAS_BYTE     = 6;
  localparam int OH_JC_LOW_BYTE   = 14;
  localparam int OH_JC_HIGH_BYTE  = 15;
  localparam logic [47:0] FAS_PATTERN = 48'hF6F6F6282828;

  // Packets
  localparam int PACKET_WORDS     = 16;
  localparam int PACKET_BYTES     = PACKET_WORDS * 16;
  localparam logic [7:0] PACKET_FORMAT = 8'h01;
  localparam int JB_REGION_WORDS  = 128;
  localparam int JB_START_WORDS   = 64;
  localparam int JB_CENTRE_WORDS  = 56;
  localparam int JB_CENTRE_PACKETS = 32;
  localparam int JB_LATE_LIMIT    = 4;
  localparam int JB_MAX_GAP       = 3;
  localparam logic [127:0] ODU_AIS_WORD = {128{1'b1}};

  // Header word fields
  localparam int HDR_FORMAT_MSB   = 127;
  localparam int HDR_START_BIT    = 112;
  localparam int HDR_PATH_MSB     = 111;
  localparam int HDR_SEQ_MSB      = 103;
  localparam int HDR_CM_MSB       = 87;
  localparam int HDR_CN_MSB       = 73;

  // APB
  localparam logic [31:0] BLOCK_ID = 32'h4F44_5530;

endpackage
