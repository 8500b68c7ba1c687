# =============================================================================
# banned_mappings.tcl : allowed cells in place of each banned cell
# =============================================================================

# Each banned cell maps to a list of gates. A gate is an allowed cell without
# its threshold suffix, then its pins against signals. A signal is a pin of
# the banned cell or a net inside the replacement (n1, n2). A single gate on
# the same pins is a resize. The last stage keeps the banned cell's output
# polarity and about its drive, and the cell's slowest inputs stay on it.

# -----------------------------------------------------------------------------
# Smallest XOR and XNOR
# -----------------------------------------------------------------------------

set banned_mappings {
  XOR2xp5       {{XOR2x1      {A A  B B  Y Y}}}
  XNOR2xp5      {{XNOR2x1     {A A  B B  Y Y}}}
}

# -----------------------------------------------------------------------------
# AOI of five or more inputs
# -----------------------------------------------------------------------------

lappend banned_mappings \
  AOI221x1      {{AO22x1      {A1 A1  A2 A2  B1 B1  B2 B2  Y n1}}
                 {NOR2x1      {A n1  B C  Y Y}}} \
  AOI221xp5     {{AO22x1      {A1 A1  A2 A2  B1 B1  B2 B2  Y n1}}
                 {NOR2xp67    {A n1  B C  Y Y}}} \
  AOI222xp33    {{AO22x1      {A1 A1  A2 A2  B1 B1  B2 B2  Y n1}}
                 {AOI21xp33   {A1 C1  A2 C2  B n1  Y Y}}} \
  AOI311xp33    {{AND3x1      {A A1  B A2  C A3  Y n1}}
                 {NOR3xp33    {A n1  B B  C C  Y Y}}} \
  AOI32xp33     {{AND2x2      {A B1  B B2  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI321xp33    {{AO21x1      {A1 B1  A2 B2  B C  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI322xp5     {{AO22x1      {A1 B1  A2 B2  B1 C1  B2 C2  Y n1}}
                 {AOI31xp67   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI33xp33     {{AND3x1      {A B1  B B2  C B3  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI331xp33    {{AO31x2      {A1 B1  A2 B2  A3 B3  B C1  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI332xp33    {{AO32x1      {A1 B1  A2 B2  A3 B3  B1 C1  B2 C2  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  AOI333xp33    {{AO33x2      {A1 B1  A2 B2  A3 B3  B1 C1  B2 C2  B3 C3  Y n1}}
                 {AOI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  A2O1A1O1Ixp25 {{AO21x1      {A1 A1  A2 A2  B B  Y n1}}
                 {AOI21xp33   {A1 n1  A2 C  B D  Y Y}}}

# -----------------------------------------------------------------------------
# OAI of five or more inputs
# -----------------------------------------------------------------------------

lappend banned_mappings \
  OAI221xp5     {{OA22x2      {A1 A1  A2 A2  B1 B1  B2 B2  Y n1}}
                 {NAND2xp5    {A n1  B C  Y Y}}} \
  OAI222xp33    {{OA22x2      {A1 A1  A2 A2  B1 B1  B2 B2  Y n1}}
                 {OAI21xp33   {A1 C1  A2 C2  B n1  Y Y}}} \
  OAI311xp33    {{OR3x1       {A A1  B A2  C A3  Y n1}}
                 {NAND3xp33   {A n1  B B1  C C1  Y Y}}} \
  OAI32xp33     {{OR2x2       {A B1  B B2  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  OAI321xp33    {{OA21x2      {A1 B1  A2 B2  B C  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  OAI322xp33    {{OA22x2      {A1 B1  A2 B2  B1 C1  B2 C2  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  OAI33xp33     {{OR3x1       {A B1  B B2  C B3  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  OAI331xp33    {{OA31x2      {A1 B1  A2 B2  A3 B3  B1 C1  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}} \
  OAI332xp33    {{OA33x2      {A1 A1  A2 A2  A3 A3  B1 B1  B2 B2  B3 B3  Y n1}}
                 {OR2x2       {A C1  B C2  Y n2}}
                 {NAND2xp33   {A n1  B n2  Y Y}}} \
  OAI333xp33    {{OA33x2      {A1 B1  A2 B2  A3 B3  B1 C1  B2 C2  B3 C3  Y n1}}
                 {OAI31xp33   {A1 A1  A2 A2  A3 A3  B n1  Y Y}}}
