# Rebuilds of the functions that the kit update leaves with fractional drives only

# Each function maps to a list of cells {MASTER {PIN SIGNAL ...}}. A signal is a pin of the removed cell
# or a net inside the rebuild (n1). The removed cell's flavour suffix is added to every master.
# Two pins of one cell may share a signal: OA332 with B3 on B2 gives the (B1 + B2) term of OAI322 in two
# cells, where the plain build takes three.
set remap_table {
    A2O1A1I {
        {AO21x1 {A1 A1 A2 A2 B B Y n1}}
        {NAND2x1 {A n1 B C Y Y}}
    }
    A2O1A1O1I {
        {AO21x1 {A1 A1 A2 A2 B B Y n1}}
        {AOI21x1 {A1 n1 A2 C B D Y Y}}
    }
    AOI222 {
        {AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI31 {
        {AND3x1 {A A1 B A2 C A3 Y n1}}
        {NOR2x1 {A n1 B B Y Y}}
    }
    AOI311 {
        {AND3x1 {A A1 B A2 C A3 Y n1}}
        {NOR3x1 {A n1 B B C C Y Y}}
    }
    AOI32 {
        {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI321 {
        {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y n1}}
        {NOR2x1 {A n1 B C Y Y}}
    }
    AOI322 {
        {AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI33 {
        {AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI331 {
        {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI332 {
        {AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    AOI333 {
        {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    HA {
        {NAND2x1 {A A B B Y CON}}
        {XNOR2x2 {A A B B Y SN}}
    }
    HB1 {
        {BUFx2 {A A Y Y}}
    }
    HB2 {
        {BUFx2 {A A Y Y}}
    }
    HB3 {
        {BUFx2 {A A Y Y}}
    }
    HB4 {
        {BUFx2 {A A Y Y}}
    }
    MAJI {
        {MAJx2 {A A B B C C Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    NAND4 {
        {AND4x1 {A A B B C C D D Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    NAND5 {
        {AND5x1 {A A B B C C D D E E Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    NOR4 {
        {OR4x1 {A A B B C C D D Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    NOR5 {
        {OR5x1 {A A B B C C D D E E Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    O2A1O1I {
        {OA21x2 {A1 A1 A2 A2 B B Y n1}}
        {NOR2x1 {A n1 B C Y Y}}
    }
    OAI211 {
        {OA211x2 {A1 A1 A2 A2 B B C C Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI221 {
        {OA21x2 {A1 A1 A2 A2 B C Y n1}}
        {OAI21x1 {A1 B1 A2 B2 B n1 Y Y}}
    }
    OAI222 {
        {OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI31 {
        {OR3x1 {A A1 B A2 C A3 Y n1}}
        {NAND2x1 {A n1 B B Y Y}}
    }
    OAI311 {
        {OR3x1 {A A1 B A2 C A3 Y n1}}
        {NAND3x1 {A n1 B B1 C C1 Y Y}}
    }
    OAI32 {
        {OR3x1 {A A1 B A2 C A3 Y n1}}
        {OAI21x1 {A1 B1 A2 B2 B n1 Y Y}}
    }
    OAI321 {
        {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI322 {
        {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI33 {
        {OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI331 {
        {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI332 {
        {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
    OAI333 {
        {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}}
        {INVx1 {A n1 Y Y}}
    }
}
