import re
import sys

top, port, source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\bmodule\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
header = pattern.search(text)
if not header:
    sys.exit("no module %s in %s" % (top, source))
names = [name.strip() for name in header.group(2).split(",")]
if port not in names:
    sys.exit("%s is no port of %s in %s" % (port, top, source))
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(2)] + kept + text[header.end(2):]
body = text[header.start():]
declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
body, count = declaration.subn(r"wire\1%s;" % port, body, count=1)
text = text[:header.start()] + body
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, source))
open(target, "w").write(text)
