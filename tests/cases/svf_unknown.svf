! Planted fault: a statement that the player does not know
FREQUENCY 5.00E+07 HZ;
TRST ON;
TRST OFF;
STATE RESET;
PIO (HL);
