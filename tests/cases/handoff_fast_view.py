#!/usr/bin/env python3
# A level's hand-off without its typical SPEF, and with the slow Liberty view
# in place of the fast one. Every other file is a link to the built one.
import os
import shutil
import sys

source, case = sys.argv[1], sys.argv[2]
level = os.path.basename(os.path.normpath(source))
shutil.rmtree(case, ignore_errors=True)
os.makedirs(case)
for name in os.listdir(source):
    if name == f"{level}_typical.spef":
        continue
    target = f"{level}_slow.lib" if name == f"{level}_fast.lib" else name
    os.symlink(os.path.abspath(os.path.join(source, target)), os.path.join(case, name))
