#!/usr/bin/env python3
"""RTL file list of a design description."""

import json
import sys

with open(sys.argv[1]) as description:
    print(" ".join(json.load(description)["files"]))
