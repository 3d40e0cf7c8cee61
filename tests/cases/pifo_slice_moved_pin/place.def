VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pifo_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86346 129600 ) ;

COMPONENTS 4 ;
    - g_ram\[0\].u_ram fakeram_256x64 + FIXED ( 540 576 ) FN  ;
    - g_ram\[1\].u_ram fakeram_256x64 + FIXED ( 540 42576 ) FN  ;
    - g_ram\[2\].u_ram fakeram_256x64 + FIXED ( 24820 576 ) FN  ;
    - g_ram\[3\].u_ram fakeram_256x64 + FIXED ( 24820 42576 ) FN  ;
END COMPONENTS

PINS 232 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -60338 -144 ) ( 16 144 )
        + LAYER M6 ( -16 -4464 ) ( 16 -4176 )
        + LAYER M6 ( -60338 -4464 ) ( 16 -4176 )
        + LAYER M6 ( -16 -8784 ) ( 16 -8496 )
        + LAYER M6 ( -60338 -8784 ) ( 16 -8496 )
        + LAYER M6 ( -16 -13104 ) ( 16 -12816 )
        + LAYER M6 ( -60338 -13104 ) ( 16 -12816 )
        + LAYER M6 ( -16 -17424 ) ( 16 -17136 )
        + LAYER M6 ( -60338 -17424 ) ( 16 -17136 )
        + LAYER M6 ( -16 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -60338 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -16 -26064 ) ( 16 -25776 )
        + LAYER M6 ( -86330 -26064 ) ( -86298 -25776 )
        + LAYER M6 ( -86330 -26064 ) ( 16 -25776 )
        + LAYER M6 ( -16 -30384 ) ( 16 -30096 )
        + LAYER M6 ( -86330 -30384 ) ( -86298 -30096 )
        + LAYER M6 ( -86330 -30384 ) ( 16 -30096 )
        + LAYER M6 ( -16 -34704 ) ( 16 -34416 )
        + LAYER M6 ( -86330 -34704 ) ( -86298 -34416 )
        + LAYER M6 ( -86330 -34704 ) ( 16 -34416 )
        + LAYER M6 ( -16 -39024 ) ( 16 -38736 )
        + LAYER M6 ( -86330 -39024 ) ( -86298 -38736 )
        + LAYER M6 ( -86330 -39024 ) ( 16 -38736 )
        + LAYER M6 ( -16 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -86330 -43344 ) ( -86298 -43056 )
        + LAYER M6 ( -86330 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -16 -47664 ) ( 16 -47376 )
        + LAYER M6 ( -86330 -47664 ) ( -86298 -47376 )
        + LAYER M6 ( -86330 -47664 ) ( 16 -47376 )
        + LAYER M6 ( -16 -51984 ) ( 16 -51696 )
        + LAYER M6 ( -86330 -51984 ) ( -86298 -51696 )
        + LAYER M6 ( -86330 -51984 ) ( 16 -51696 )
        + LAYER M6 ( -16 -56304 ) ( 16 -56016 )
        + LAYER M6 ( -86330 -56304 ) ( -86298 -56016 )
        + LAYER M6 ( -86330 -56304 ) ( 16 -56016 )
        + LAYER M6 ( -16 -60624 ) ( 16 -60336 )
        + LAYER M6 ( -86330 -60624 ) ( -86298 -60336 )
        + LAYER M6 ( -86330 -60624 ) ( 16 -60336 )
        + LAYER M6 ( -16 -64944 ) ( 16 -64656 )
        + LAYER M6 ( -86330 -64944 ) ( -86298 -64656 )
        + LAYER M6 ( -86330 -64944 ) ( 16 -64656 )
        + LAYER M6 ( -16 -69264 ) ( 16 -68976 )
        + LAYER M6 ( -86330 -69264 ) ( -86298 -68976 )
        + LAYER M6 ( -86330 -69264 ) ( 16 -68976 )
        + LAYER M6 ( -16 -73584 ) ( 16 -73296 )
        + LAYER M6 ( -86330 -73584 ) ( -86298 -73296 )
        + LAYER M6 ( -86330 -73584 ) ( 16 -73296 )
        + LAYER M6 ( -16 -77904 ) ( 16 -77616 )
        + LAYER M6 ( -86330 -77904 ) ( -86298 -77616 )
        + LAYER M6 ( -86330 -77904 ) ( 16 -77616 )
        + LAYER M6 ( -16 -82224 ) ( 16 -81936 )
        + LAYER M6 ( -86330 -82224 ) ( -86298 -81936 )
        + LAYER M6 ( -86330 -82224 ) ( 16 -81936 )
        + LAYER M6 ( -16 -86544 ) ( 16 -86256 )
        + LAYER M6 ( -86330 -86544 ) ( -86298 -86256 )
        + LAYER M6 ( -86330 -86544 ) ( 16 -86256 )
        + LAYER M6 ( -16 -90864 ) ( 16 -90576 )
        + LAYER M6 ( -86330 -90864 ) ( -86298 -90576 )
        + LAYER M6 ( -86330 -90864 ) ( 16 -90576 )
        + LAYER M6 ( -16 -95184 ) ( 16 -94896 )
        + LAYER M6 ( -86330 -95184 ) ( -86298 -94896 )
        + LAYER M6 ( -86330 -95184 ) ( 16 -94896 )
        + LAYER M6 ( -16 -99504 ) ( 16 -99216 )
        + LAYER M6 ( -86330 -99504 ) ( -86298 -99216 )
        + LAYER M6 ( -86330 -99504 ) ( 16 -99216 )
        + LAYER M6 ( -16 -103824 ) ( 16 -103536 )
        + LAYER M6 ( -86330 -103824 ) ( -86298 -103536 )
        + LAYER M6 ( -86330 -103824 ) ( 16 -103536 )
        + LAYER M6 ( -16 -108144 ) ( 16 -107856 )
        + LAYER M6 ( -86330 -108144 ) ( -86298 -107856 )
        + LAYER M6 ( -86330 -108144 ) ( 16 -107856 )
        + LAYER M6 ( -16 -112464 ) ( 16 -112176 )
        + LAYER M6 ( -86330 -112464 ) ( -86298 -112176 )
        + LAYER M6 ( -86330 -112464 ) ( 16 -112176 )
        + LAYER M6 ( -16 -116784 ) ( 16 -116496 )
        + LAYER M6 ( -86330 -116784 ) ( -86298 -116496 )
        + LAYER M6 ( -86330 -116784 ) ( 16 -116496 )
        + LAYER M6 ( -16 -121104 ) ( 16 -120816 )
        + LAYER M6 ( -86330 -121104 ) ( -86298 -120816 )
        + LAYER M6 ( -86330 -121104 ) ( 16 -120816 )
        + LAYER M6 ( -16 -125424 ) ( 16 -125136 )
        + LAYER M6 ( -86330 -125424 ) ( -86298 -125136 )
        + LAYER M6 ( -86330 -125424 ) ( 16 -125136 )
        + FIXED ( 86330 128364 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + LAYER M6 ( -60338 -144 ) ( 16 144 )
        + LAYER M6 ( -16 -4464 ) ( 16 -4176 )
        + LAYER M6 ( -60338 -4464 ) ( 16 -4176 )
        + LAYER M6 ( -16 -8784 ) ( 16 -8496 )
        + LAYER M6 ( -60338 -8784 ) ( 16 -8496 )
        + LAYER M6 ( -16 -13104 ) ( 16 -12816 )
        + LAYER M6 ( -60338 -13104 ) ( 16 -12816 )
        + LAYER M6 ( -16 -17424 ) ( 16 -17136 )
        + LAYER M6 ( -60338 -17424 ) ( 16 -17136 )
        + LAYER M6 ( -16 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -60338 -21744 ) ( 16 -21456 )
        + LAYER M6 ( -16 -26064 ) ( 16 -25776 )
        + LAYER M6 ( -86330 -26064 ) ( -86298 -25776 )
        + LAYER M6 ( -86330 -26064 ) ( 16 -25776 )
        + LAYER M6 ( -16 -30384 ) ( 16 -30096 )
        + LAYER M6 ( -86330 -30384 ) ( -86298 -30096 )
        + LAYER M6 ( -86330 -30384 ) ( 16 -30096 )
        + LAYER M6 ( -16 -34704 ) ( 16 -34416 )
        + LAYER M6 ( -86330 -34704 ) ( -86298 -34416 )
        + LAYER M6 ( -86330 -34704 ) ( 16 -34416 )
        + LAYER M6 ( -16 -39024 ) ( 16 -38736 )
        + LAYER M6 ( -86330 -39024 ) ( -86298 -38736 )
        + LAYER M6 ( -86330 -39024 ) ( 16 -38736 )
        + LAYER M6 ( -16 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -86330 -43344 ) ( -86298 -43056 )
        + LAYER M6 ( -86330 -43344 ) ( 16 -43056 )
        + LAYER M6 ( -16 -47664 ) ( 16 -47376 )
        + LAYER M6 ( -86330 -47664 ) ( -86298 -47376 )
        + LAYER M6 ( -86330 -47664 ) ( 16 -47376 )
        + LAYER M6 ( -16 -51984 ) ( 16 -51696 )
        + LAYER M6 ( -86330 -51984 ) ( -86298 -51696 )
        + LAYER M6 ( -86330 -51984 ) ( 16 -51696 )
        + LAYER M6 ( -16 -56304 ) ( 16 -56016 )
        + LAYER M6 ( -86330 -56304 ) ( -86298 -56016 )
        + LAYER M6 ( -86330 -56304 ) ( 16 -56016 )
        + LAYER M6 ( -16 -60624 ) ( 16 -60336 )
        + LAYER M6 ( -86330 -60624 ) ( -86298 -60336 )
        + LAYER M6 ( -86330 -60624 ) ( 16 -60336 )
        + LAYER M6 ( -16 -64944 ) ( 16 -64656 )
        + LAYER M6 ( -86330 -64944 ) ( -86298 -64656 )
        + LAYER M6 ( -86330 -64944 ) ( 16 -64656 )
        + LAYER M6 ( -16 -69264 ) ( 16 -68976 )
        + LAYER M6 ( -86330 -69264 ) ( -86298 -68976 )
        + LAYER M6 ( -86330 -69264 ) ( 16 -68976 )
        + LAYER M6 ( -16 -73584 ) ( 16 -73296 )
        + LAYER M6 ( -86330 -73584 ) ( -86298 -73296 )
        + LAYER M6 ( -86330 -73584 ) ( 16 -73296 )
        + LAYER M6 ( -16 -77904 ) ( 16 -77616 )
        + LAYER M6 ( -86330 -77904 ) ( -86298 -77616 )
        + LAYER M6 ( -86330 -77904 ) ( 16 -77616 )
        + LAYER M6 ( -16 -82224 ) ( 16 -81936 )
        + LAYER M6 ( -86330 -82224 ) ( -86298 -81936 )
        + LAYER M6 ( -86330 -82224 ) ( 16 -81936 )
        + LAYER M6 ( -16 -86544 ) ( 16 -86256 )
        + LAYER M6 ( -86330 -86544 ) ( -86298 -86256 )
        + LAYER M6 ( -86330 -86544 ) ( 16 -86256 )
        + LAYER M6 ( -16 -90864 ) ( 16 -90576 )
        + LAYER M6 ( -86330 -90864 ) ( -86298 -90576 )
        + LAYER M6 ( -86330 -90864 ) ( 16 -90576 )
        + LAYER M6 ( -16 -95184 ) ( 16 -94896 )
        + LAYER M6 ( -86330 -95184 ) ( -86298 -94896 )
        + LAYER M6 ( -86330 -95184 ) ( 16 -94896 )
        + LAYER M6 ( -16 -99504 ) ( 16 -99216 )
        + LAYER M6 ( -86330 -99504 ) ( -86298 -99216 )
        + LAYER M6 ( -86330 -99504 ) ( 16 -99216 )
        + LAYER M6 ( -16 -103824 ) ( 16 -103536 )
        + LAYER M6 ( -86330 -103824 ) ( -86298 -103536 )
        + LAYER M6 ( -86330 -103824 ) ( 16 -103536 )
        + LAYER M6 ( -16 -108144 ) ( 16 -107856 )
        + LAYER M6 ( -86330 -108144 ) ( -86298 -107856 )
        + LAYER M6 ( -86330 -108144 ) ( 16 -107856 )
        + LAYER M6 ( -16 -112464 ) ( 16 -112176 )
        + LAYER M6 ( -86330 -112464 ) ( -86298 -112176 )
        + LAYER M6 ( -86330 -112464 ) ( 16 -112176 )
        + LAYER M6 ( -16 -116784 ) ( 16 -116496 )
        + LAYER M6 ( -86330 -116784 ) ( -86298 -116496 )
        + LAYER M6 ( -86330 -116784 ) ( 16 -116496 )
        + LAYER M6 ( -16 -121104 ) ( 16 -120816 )
        + LAYER M6 ( -86330 -121104 ) ( -86298 -120816 )
        + LAYER M6 ( -86330 -121104 ) ( 16 -120816 )
        + LAYER M6 ( -16 -125424 ) ( 16 -125136 )
        + LAYER M6 ( -86330 -125424 ) ( -86298 -125136 )
        + LAYER M6 ( -86330 -125424 ) ( 16 -125136 )
        + FIXED ( 86330 127980 ) N ;
    - bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 66780 ) N ;
    - bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 58524 ) N ;
    - bist_run + NET bist_run + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 63612 ) N ;
    - cfg_accept + NET cfg_accept + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 102876 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 103740 ) N ;
    - cfg_reg[0] + NET cfg_reg[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 103932 ) N ;
    - cfg_reg[1] + NET cfg_reg[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104028 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 103836 ) N ;
    - cfg_value[0] + NET cfg_value[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104316 ) N ;
    - cfg_value[1] + NET cfg_value[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104220 ) N ;
    - cfg_value[2] + NET cfg_value[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104604 ) N ;
    - cfg_value[3] + NET cfg_value[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104508 ) N ;
    - cfg_value[4] + NET cfg_value[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 113724 ) N ;
    - cfg_value[5] + NET cfg_value[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 113820 ) N ;
    - cfg_width[0] + NET cfg_width[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104412 ) N ;
    - cfg_width[1] + NET cfg_width[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104124 ) N ;
    - cfg_width[2] + NET cfg_width[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104796 ) N ;
    - cfg_width[3] + NET cfg_width[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 104700 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 68988 ) N ;
    - deq_entry[0] + NET deq_entry[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 22140 ) N ;
    - deq_entry[10] + NET deq_entry[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 19932 ) N ;
    - deq_entry[11] + NET deq_entry[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 17052 ) N ;
    - deq_entry[12] + NET deq_entry[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 22236 ) N ;
    - deq_entry[13] + NET deq_entry[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 17148 ) N ;
    - deq_entry[14] + NET deq_entry[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 24732 ) N ;
    - deq_entry[15] + NET deq_entry[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 20508 ) N ;
    - deq_entry[16] + NET deq_entry[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 26652 ) N ;
    - deq_entry[17] + NET deq_entry[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 25788 ) N ;
    - deq_entry[18] + NET deq_entry[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 37788 ) N ;
    - deq_entry[19] + NET deq_entry[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 23100 ) N ;
    - deq_entry[1] + NET deq_entry[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 20988 ) N ;
    - deq_entry[20] + NET deq_entry[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 16956 ) N ;
    - deq_entry[21] + NET deq_entry[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 32028 ) N ;
    - deq_entry[22] + NET deq_entry[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 40572 ) N ;
    - deq_entry[23] + NET deq_entry[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 33756 ) N ;
    - deq_entry[24] + NET deq_entry[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 26076 ) N ;
    - deq_entry[25] + NET deq_entry[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 39036 ) N ;
    - deq_entry[26] + NET deq_entry[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 24924 ) N ;
    - deq_entry[27] + NET deq_entry[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 25308 ) N ;
    - deq_entry[28] + NET deq_entry[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 48540 ) N ;
    - deq_entry[29] + NET deq_entry[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 45276 ) N ;
    - deq_entry[2] + NET deq_entry[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 18396 ) N ;
    - deq_entry[30] + NET deq_entry[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 41436 ) N ;
    - deq_entry[31] + NET deq_entry[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 36252 ) N ;
    - deq_entry[32] + NET deq_entry[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 35004 ) N ;
    - deq_entry[33] + NET deq_entry[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51516 ) N ;
    - deq_entry[34] + NET deq_entry[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 24156 ) N ;
    - deq_entry[35] + NET deq_entry[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 42588 ) N ;
    - deq_entry[36] + NET deq_entry[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50556 ) N ;
    - deq_entry[37] + NET deq_entry[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 44124 ) N ;
    - deq_entry[38] + NET deq_entry[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 27612 ) N ;
    - deq_entry[39] + NET deq_entry[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51324 ) N ;
    - deq_entry[3] + NET deq_entry[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 17244 ) N ;
    - deq_entry[40] + NET deq_entry[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 27708 ) N ;
    - deq_entry[41] + NET deq_entry[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 27996 ) N ;
    - deq_entry[42] + NET deq_entry[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28764 ) N ;
    - deq_entry[43] + NET deq_entry[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28956 ) N ;
    - deq_entry[44] + NET deq_entry[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 29820 ) N ;
    - deq_entry[45] + NET deq_entry[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30396 ) N ;
    - deq_entry[46] + NET deq_entry[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30972 ) N ;
    - deq_entry[47] + NET deq_entry[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 31548 ) N ;
    - deq_entry[48] + NET deq_entry[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 32892 ) N ;
    - deq_entry[49] + NET deq_entry[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 33660 ) N ;
    - deq_entry[4] + NET deq_entry[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 22524 ) N ;
    - deq_entry[50] + NET deq_entry[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 34716 ) N ;
    - deq_entry[51] + NET deq_entry[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 35676 ) N ;
    - deq_entry[52] + NET deq_entry[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 38748 ) N ;
    - deq_entry[53] + NET deq_entry[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 40188 ) N ;
    - deq_entry[54] + NET deq_entry[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 44028 ) N ;
    - deq_entry[55] + NET deq_entry[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50748 ) N ;
    - deq_entry[56] + NET deq_entry[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 53244 ) N ;
    - deq_entry[57] + NET deq_entry[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 53148 ) N ;
    - deq_entry[58] + NET deq_entry[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52860 ) N ;
    - deq_entry[59] + NET deq_entry[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52476 ) N ;
    - deq_entry[5] + NET deq_entry[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 17340 ) N ;
    - deq_entry[6] + NET deq_entry[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 21372 ) N ;
    - deq_entry[7] + NET deq_entry[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 18972 ) N ;
    - deq_entry[8] + NET deq_entry[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 17820 ) N ;
    - deq_entry[9] + NET deq_entry[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 19452 ) N ;
    - deq_ready + NET deq_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50940 ) N ;
    - deq_valid + NET deq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50460 ) N ;
    - drop_clamp + NET drop_clamp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 58236 ) N ;
    - drop_flow[0] + NET drop_flow[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51420 ) N ;
    - drop_flow[1] + NET drop_flow[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51612 ) N ;
    - drop_flow[2] + NET drop_flow[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52092 ) N ;
    - drop_flow[3] + NET drop_flow[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 47004 ) N ;
    - drop_flow[4] + NET drop_flow[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 42012 ) N ;
    - drop_flow[5] + NET drop_flow[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 46524 ) N ;
    - drop_flow[6] + NET drop_flow[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 48252 ) N ;
    - drop_flow[7] + NET drop_flow[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 45564 ) N ;
    - drop_flow[8] + NET drop_flow[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 41244 ) N ;
    - drop_flow[9] + NET drop_flow[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 47292 ) N ;
    - drop_handle[0] + NET drop_handle[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 40668 ) N ;
    - drop_handle[10] + NET drop_handle[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 43740 ) N ;
    - drop_handle[11] + NET drop_handle[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 47100 ) N ;
    - drop_handle[12] + NET drop_handle[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 42780 ) N ;
    - drop_handle[13] + NET drop_handle[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 45468 ) N ;
    - drop_handle[14] + NET drop_handle[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 43260 ) N ;
    - drop_handle[15] + NET drop_handle[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 39996 ) N ;
    - drop_handle[1] + NET drop_handle[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 48732 ) N ;
    - drop_handle[2] + NET drop_handle[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52380 ) N ;
    - drop_handle[3] + NET drop_handle[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 44604 ) N ;
    - drop_handle[4] + NET drop_handle[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 49596 ) N ;
    - drop_handle[5] + NET drop_handle[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 46140 ) N ;
    - drop_handle[6] + NET drop_handle[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50172 ) N ;
    - drop_handle[7] + NET drop_handle[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 44412 ) N ;
    - drop_handle[8] + NET drop_handle[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 49404 ) N ;
    - drop_handle[9] + NET drop_handle[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50844 ) N ;
    - drop_length[0] + NET drop_length[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52956 ) N ;
    - drop_length[10] + NET drop_length[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 53340 ) N ;
    - drop_length[11] + NET drop_length[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50652 ) N ;
    - drop_length[12] + NET drop_length[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 54588 ) N ;
    - drop_length[13] + NET drop_length[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 53724 ) N ;
    - drop_length[1] + NET drop_length[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 54204 ) N ;
    - drop_length[2] + NET drop_length[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 54876 ) N ;
    - drop_length[3] + NET drop_length[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 55452 ) N ;
    - drop_length[4] + NET drop_length[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 55644 ) N ;
    - drop_length[5] + NET drop_length[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 56124 ) N ;
    - drop_length[6] + NET drop_length[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 56508 ) N ;
    - drop_length[7] + NET drop_length[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 56892 ) N ;
    - drop_length[8] + NET drop_length[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 57372 ) N ;
    - drop_length[9] + NET drop_length[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 57660 ) N ;
    - drop_ready + NET drop_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 58140 ) N ;
    - drop_valid + NET drop_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 58044 ) N ;
    - enq_clamp + NET enq_clamp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71292 ) N ;
    - enq_entry[0] + NET enq_entry[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 109020 ) N ;
    - enq_entry[10] + NET enq_entry[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 102012 ) N ;
    - enq_entry[11] + NET enq_entry[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 94428 ) N ;
    - enq_entry[12] + NET enq_entry[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 106140 ) N ;
    - enq_entry[13] + NET enq_entry[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 72444 ) N ;
    - enq_entry[14] + NET enq_entry[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 73212 ) N ;
    - enq_entry[15] + NET enq_entry[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 73980 ) N ;
    - enq_entry[16] + NET enq_entry[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 87516 ) N ;
    - enq_entry[17] + NET enq_entry[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 110076 ) N ;
    - enq_entry[18] + NET enq_entry[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 91740 ) N ;
    - enq_entry[19] + NET enq_entry[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 81468 ) N ;
    - enq_entry[1] + NET enq_entry[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 84636 ) N ;
    - enq_entry[20] + NET enq_entry[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 74844 ) N ;
    - enq_entry[21] + NET enq_entry[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 79740 ) N ;
    - enq_entry[22] + NET enq_entry[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 75708 ) N ;
    - enq_entry[23] + NET enq_entry[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 110556 ) N ;
    - enq_entry[24] + NET enq_entry[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 88572 ) N ;
    - enq_entry[25] + NET enq_entry[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107196 ) N ;
    - enq_entry[26] + NET enq_entry[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 76476 ) N ;
    - enq_entry[27] + NET enq_entry[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 106236 ) N ;
    - enq_entry[28] + NET enq_entry[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 94620 ) N ;
    - enq_entry[29] + NET enq_entry[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 78108 ) N ;
    - enq_entry[2] + NET enq_entry[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 96636 ) N ;
    - enq_entry[30] + NET enq_entry[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 77244 ) N ;
    - enq_entry[31] + NET enq_entry[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 90780 ) N ;
    - enq_entry[32] + NET enq_entry[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 82524 ) N ;
    - enq_entry[33] + NET enq_entry[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 93276 ) N ;
    - enq_entry[34] + NET enq_entry[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107868 ) N ;
    - enq_entry[35] + NET enq_entry[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 108444 ) N ;
    - enq_entry[36] + NET enq_entry[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 109500 ) N ;
    - enq_entry[37] + NET enq_entry[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 101436 ) N ;
    - enq_entry[38] + NET enq_entry[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 100668 ) N ;
    - enq_entry[39] + NET enq_entry[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 78972 ) N ;
    - enq_entry[3] + NET enq_entry[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 86652 ) N ;
    - enq_entry[40] + NET enq_entry[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107676 ) N ;
    - enq_entry[41] + NET enq_entry[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 109404 ) N ;
    - enq_entry[42] + NET enq_entry[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 83100 ) N ;
    - enq_entry[43] + NET enq_entry[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 108540 ) N ;
    - enq_entry[44] + NET enq_entry[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 108828 ) N ;
    - enq_entry[45] + NET enq_entry[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 108348 ) N ;
    - enq_entry[46] + NET enq_entry[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107580 ) N ;
    - enq_entry[47] + NET enq_entry[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107388 ) N ;
    - enq_entry[48] + NET enq_entry[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 106716 ) N ;
    - enq_entry[49] + NET enq_entry[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 106428 ) N ;
    - enq_entry[4] + NET enq_entry[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 83772 ) N ;
    - enq_entry[50] + NET enq_entry[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 105660 ) N ;
    - enq_entry[51] + NET enq_entry[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71388 ) N ;
    - enq_entry[52] + NET enq_entry[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 102780 ) N ;
    - enq_entry[53] + NET enq_entry[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 103548 ) N ;
    - enq_entry[54] + NET enq_entry[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 102204 ) N ;
    - enq_entry[55] + NET enq_entry[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 101148 ) N ;
    - enq_entry[56] + NET enq_entry[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 74748 ) N ;
    - enq_entry[57] + NET enq_entry[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 85788 ) N ;
    - enq_entry[58] + NET enq_entry[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 74076 ) N ;
    - enq_entry[59] + NET enq_entry[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 76668 ) N ;
    - enq_entry[5] + NET enq_entry[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 95580 ) N ;
    - enq_entry[6] + NET enq_entry[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 97980 ) N ;
    - enq_entry[7] + NET enq_entry[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 107004 ) N ;
    - enq_entry[8] + NET enq_entry[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 99132 ) N ;
    - enq_entry[9] + NET enq_entry[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 80508 ) N ;
    - enq_ready + NET enq_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 75132 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71580 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 66684 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 70716 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70812 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 70908 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71004 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71100 ) N ;
    - scan_out[0] + NET _00210_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 68508 ) N ;
    - scan_out[1] + NET _03451_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 68604 ) N ;
    - scan_out[2] + NET _03153_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 68700 ) N ;
    - scan_out[3] + NET _02649_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 68412 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 71196 ) N ;
    - vtime[0] + NET vtime[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28188 ) N ;
    - vtime[10] + NET vtime[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 35484 ) N ;
    - vtime[11] + NET vtime[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 37212 ) N ;
    - vtime[12] + NET vtime[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 38460 ) N ;
    - vtime[13] + NET vtime[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 41052 ) N ;
    - vtime[14] + NET vtime[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 43644 ) N ;
    - vtime[15] + NET vtime[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 50364 ) N ;
    - vtime[16] + NET vtime[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51996 ) N ;
    - vtime[17] + NET vtime[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52572 ) N ;
    - vtime[18] + NET vtime[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 52668 ) N ;
    - vtime[19] + NET vtime[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 51708 ) N ;
    - vtime[1] + NET vtime[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28476 ) N ;
    - vtime[20] + NET vtime[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 33084 ) N ;
    - vtime[21] + NET vtime[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 32316 ) N ;
    - vtime[22] + NET vtime[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 31452 ) N ;
    - vtime[23] + NET vtime[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30780 ) N ;
    - vtime[24] + NET vtime[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30492 ) N ;
    - vtime[25] + NET vtime[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 29436 ) N ;
    - vtime[26] + NET vtime[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28380 ) N ;
    - vtime[27] + NET vtime[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 28284 ) N ;
    - vtime[28] + NET vtime[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 27132 ) N ;
    - vtime[29] + NET vtime[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 26844 ) N ;
    - vtime[2] + NET vtime[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 29148 ) N ;
    - vtime[30] + NET vtime[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 26172 ) N ;
    - vtime[31] + NET vtime[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 25500 ) N ;
    - vtime[3] + NET vtime[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 29532 ) N ;
    - vtime[4] + NET vtime[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30300 ) N ;
    - vtime[5] + NET vtime[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 30684 ) N ;
    - vtime[6] + NET vtime[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 31644 ) N ;
    - vtime[7] + NET vtime[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 32220 ) N ;
    - vtime[8] + NET vtime[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 33372 ) N ;
    - vtime[9] + NET vtime[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86304 33564 ) N ;
END PINS

BLOCKAGES 7 ;
    - LAYER M1 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - LAYER M2 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - LAYER M3 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - LAYER M4 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - LAYER M5 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - LAYER M6 RECT ( 0 103680 ) ( 25920 129600 ) ;
    - PLACEMENT RECT ( 0 103680 ) ( 25920 129600 ) ;
END BLOCKAGES

END DESIGN
