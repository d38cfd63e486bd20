! Planted fault: IDCODE expected one above the design's value
FREQUENCY 5.00E+07 HZ;
ENDIR IDLE;
ENDDR IDLE;
TRST ON;
TRST OFF;
STATE RESET;
STATE IDLE;
! IDCODE off by one
SDR 32 TDI (00000000) TDO (15253002) MASK (FFFFFFFF);
