set spare_reach 18                   ;# um from any logic cell to a cluster of its own domain
