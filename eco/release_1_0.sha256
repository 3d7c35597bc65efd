3a4faef686e965c34b15c442071d7ef0c04077c22cda82d7a0836773bb449f3e  7_eco.odb
0fbaca26d98b06782a0742ded93afcf5ac5f71c9fe69b84584cbee2216b4e85f  7_eco.def
58f672d045e45415c38029ef34e02069f4b603f93deb5356b91c0f93443536a0  7_eco.v
9c8dc61b18c64c30038d0a688f5b9af8f2742633515ab6f3523886eee7edafc1  7_eco.sdc
