204e9e9e85d79619029afd4a9cf7080cea1c6e5378b049059a3cc859aac63646  7_eco.odb
8ebc87d384d54bec22bf69b41cf5d6882370ff5ae2980f29165f89263bf07c97  7_eco.def
5c47cf19043e52f725017a84d94b24e722cf9e897e227b0cfad6cd798b6d8609  7_eco.v
9c8dc61b18c64c30038d0a688f5b9af8f2742633515ab6f3523886eee7edafc1  7_eco.sdc
