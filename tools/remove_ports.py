import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'remove_ports.py: no module {top} in {source}')
end = text.find('endmodule', header.end())
body = text[header.end():end]
names = [name.strip() for name in header.group(1).split(',')]

for port in ports:
    declaration = re.compile(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;')
    if port not in names or not declaration.search(body):
        sys.exit(f'remove_ports.py: no output {port} in {top}')
    body = declaration.sub(lambda match: 'wire ' + (match.group(1) or '') + port + ';', body, count=1)
    names.remove(port)

text = text[:header.start(1)] + ', '.join(names) + ');' + body + text[end:]
open(target, 'w').write(text)
