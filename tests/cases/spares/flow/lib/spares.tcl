set ::spares(module) {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 DFFHQNx1 2}
set ::spares(tie) TIELOx1
set ::spares(cluster_radius) 6.0    ;# um
