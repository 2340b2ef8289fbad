# Final DEFs of release 1.2: the slice, the 1.1 top (the ECO's start) and the ECO's top, from make signoff THREADS=8
# SIGNOFF_JOBS=8 in a clean checkout of commit 7fc91dd. They equal those of the release 1.2 run of commit dbd20b5.
# Written by checks/digests.py --write; compared by checks/digests.py --check.
27023cacb68554c9725e0f324d35a01c924343ec328177ad3fd1735f6d6636e1  build/slice/final.def
71d399c3767146a06e2535ebc395ec2632a530cdeb3f50005d302e4c1453c599  build/top/final.def
032065528dd19781ededc43e637cfc7745d849c3031927b1c69a67592e343f73  build/eco/final.def
