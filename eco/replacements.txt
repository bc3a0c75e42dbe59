# Replacements for the cells that the late kit update bans
#
# A resize line gives a banned buffer or inverter and its next permitted drive. A split line turns a
# four-input gate into a three-input main gate that takes the direct pins and a two-input side gate that
# joins the other two into the main gate's third input. Pin maps read NEW=OLD, and "side" is the side
# gate's output. A family may have several split lines; the ECO takes the one whose direct pins hold the
# gate's worst input slack.

# kind   banned   permitted
resize   BUFx2    BUFx3
resize   HB1xp67  HB2xp67
resize   INVxp33  INVx1

# kind  family   direct  joined  main     side     main pins             side pins
split   AOI22    A1,A2   B1,B2   AOI21x1  AND2x2   A1=A1,A2=A2,B=side    A=B1,B=B2
split   AOI22    B1,B2   A1,A2   AOI21x1  AND2x2   A1=B1,A2=B2,B=side    A=A1,B=A2
split   OAI22    A1,A2   B1,B2   OAI21x1  OR2x2    A1=A1,A2=A2,B=side    A=B1,B=B2
split   OAI22    B1,B2   A1,A2   OAI21x1  OR2x2    A1=B1,A2=B2,B=side    A=A1,B=A2
split   AOI211   A1,A2   B,C     AOI21x1  OR2x2    A1=A1,A2=A2,B=side    A=B,B=C
split   AOI211   B,C     A1,A2   NOR3x1   AND2x2   A=side,B=B,C=C        A=A1,B=A2
split   OAI211   A1,A2   B,C     OAI21x1  AND2x2   A1=A1,A2=A2,B=side    A=B,B=C
split   OAI211   B,C     A1,A2   NAND3x1  OR2x2    A=side,B=B,C=C        A=A1,B=A2
split   AOI31    A3,B    A1,A2   AOI21x1  AND2x2   A1=side,A2=A3,B=B     A=A1,B=A2
split   AOI31    A2,B    A1,A3   AOI21x1  AND2x2   A1=side,A2=A2,B=B     A=A1,B=A3
split   AOI31    A1,B    A2,A3   AOI21x1  AND2x2   A1=side,A2=A1,B=B     A=A2,B=A3
split   OAI31    A3,B    A1,A2   OAI21x1  OR2x2    A1=side,A2=A3,B=B     A=A1,B=A2
split   OAI31    A2,B    A1,A3   OAI21x1  OR2x2    A1=side,A2=A2,B=B     A=A1,B=A3
split   OAI31    A1,B    A2,A3   OAI21x1  OR2x2    A1=side,A2=A1,B=B     A=A2,B=A3
split   A2O1A1I  B,C     A1,A2   OAI21x1  AND2x2   A1=side,A2=B,B=C      A=A1,B=A2
split   O2A1O1I  B,C     A1,A2   AOI21x1  OR2x2    A1=side,A2=B,B=C      A=A1,B=A2
