#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_marker.py    Marker database with one antenna marker added
# ----------------------------------------------------------------------------

# Usage: python3 tests/cases/antenna_marker.py REPORT OUTPUT

import sys
import xml.etree.ElementTree as ElementTree

report, output = sys.argv[1:3]
tree = ElementTree.parse(report)
root = tree.getroot()
rule = root.find("categories/category/name")
if rule is None:
    sys.exit(f"antenna_marker: no rule in {report}")
items = root.find("items")
if items is None:
    items = ElementTree.SubElement(root, "items")
item = ElementTree.SubElement(items, "item")
ElementTree.SubElement(item, "category").text = f"'{rule.text}'"
ElementTree.SubElement(item, "cell").text = root.findtext("top-cell") or "top"
ElementTree.SubElement(item, "visited").text = "false"
ElementTree.SubElement(item, "multiplicity").text = "1"
values = ElementTree.SubElement(item, "values")
ElementTree.SubElement(values, "value").text = "polygon: (0,0;0,1;1,1;1,0)"
tree.write(output)
print(f"one marker of {rule.text} added in {output}")
