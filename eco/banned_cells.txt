# Cells banned by the late kit update
#
# One cell a line, as family and base name. The kit adds the flavour suffix (_ASAP7_75t_R, _L, _SL or
# _SRAM), and the ban holds in every flavour. The clock inverters (CKINVDC) have no weak drive and stay.

# weakest buffer and inverter drives
BUF      BUFx2
HB       HB1xp67
INV      INVxp33

# four-input AOI gates
AOI      AOI22xp33
AOI      AOI22xp5
AOI      AOI22x1
AOI      AOI211xp5
AOI      AOI211x1
AOI      AOI31xp33
AOI      AOI31xp67

# four-input OAI gates
OAI      OAI22xp33
OAI      OAI22xp5
OAI      OAI22x1
OAI      OAI211xp5
OAI      OAI31xp33
OAI      OAI31xp67

# four-input compound gates
COMPOUND A2O1A1Ixp33
COMPOUND O2A1O1Ixp33
COMPOUND O2A1O1Ixp5
