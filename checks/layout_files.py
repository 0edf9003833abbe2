import gzip
import re


class LayoutError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt') as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f'cannot read {path}: {error}')


class Lef:
    """Macro and site sizes, and the layers of each via."""

    def __init__(self, paths):
        self.sizes = {}
        self.sites = {}
        self.vias = {}
        for path in paths:
            text = read_text(path)
            for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
                size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', match.group(2), re.M)
                if size:
                    self.sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for match in re.finditer(r'^SITE (\S+)(.*?)^END \1', text, re.M | re.S):
                size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', match.group(2), re.M)
                if size:
                    self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for match in re.finditer(r'^VIA (\S+)(.*?)^END \1', text, re.M | re.S):
                self.vias[match.group(1)] = set(re.findall(r'^\s*LAYER (\S+) ;', match.group(2), re.M))


def section(text, name):
    match = re.search(rf'^{name} \d+ ;\n(.*?)^END {name}\b', text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    return [item.strip() for item in body.split(';\n') if item.strip().startswith('-')] if body else []


ORIENT = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'E': 'R270', 'W': 'R90', 'FE': 'MYR90', 'FW': 'MXR90'}


class Def:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
        area = re.search(r'^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;', text, re.M)
        if not units or not area:
            raise LayoutError(f'{path}: no UNITS or DIEAREA')
        self.unit = float(units.group(1))
        self.outline = [(float(x) / self.unit, float(y) / self.unit)
                        for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', area.group(1))]
        if len(self.outline) == 2:
            (x0, y0), (x1, y1) = self.outline
            self.outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        xs = [x for x, _ in self.outline]
        ys = [y for _, y in self.outline]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.rows = []
        for row in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;', text, re.M):
            site, x, y, nx, ny, sx, sy = row.groups()
            x, y = float(x) / self.unit, float(y) / self.unit
            width = int(nx) * float(sx) / self.unit
            self.rows.append((site, x, y, x + max(width, float(sx) / self.unit)))

        self.components = {}
        body = section(text, 'COMPONENTS')
        if body is None:
            raise LayoutError(f'{path}: no COMPONENTS section')
        for item in statements(body):
            words = item.split()
            place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', item)
            if not place:
                raise LayoutError(f'{path}: component {words[1]} is not placed')
            status, x, y, orient = place.groups()
            self.components[words[1].replace('\\', '')] = {
                'master': words[2], 'x': float(x) / self.unit, 'y': float(y) / self.unit, 'orient': ORIENT[orient]}

        self.pins = {}
        for item in statements(section(text, 'PINS')):
            name = item.split()[1]
            use = re.search(r'\+ USE (\S+)', item)
            self.pins[name] = {'use': use.group(1) if use else 'SIGNAL',
                               'layers': set(re.findall(r'\+ LAYER (\S+)', item))}

        self.vias = {}
        for item in statements(section(text, 'VIAS')):
            name = item.split()[1]
            layers = set(re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', item)[0]) if '+ LAYERS' in item else set()
            layers |= set(re.findall(r'\+ RECT (\S+)', item))
            self.vias[name] = layers

        self.net_layers = {}
        for kind in ('NETS', 'SPECIALNETS'):
            used = {}
            for item in statements(section(text, kind)):
                name = item.split()[1]
                use = re.search(r'\+ USE (\S+)', item)
                wiring = re.findall(r'(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+)(.*?)(?=\n\s*(?:NEW|\+)|\Z)', item, re.S)
                layers = set()
                tokens = set()
                for layer, rest in wiring:
                    layers.add(layer)
                    tokens |= set(re.findall(r'\)\s+([A-Za-z_]\S*)', rest)) - {'RECT', 'MASK', 'VIRTUAL'}
                used[name] = {'use': use.group(1) if use else 'SIGNAL', 'layers': layers, 'vias': tokens}
            self.net_layers[kind] = used

    def box(self, name, sizes):
        part = self.components[name]
        if part['master'] not in sizes:
            raise LayoutError(f'{self.path}: no LEF size for {part["master"]}')
        width, height = sizes[part['master']]
        if part['orient'] in ('R90', 'R270', 'MYR90', 'MXR90'):
            width, height = height, width
        return (part['x'], part['y'], part['x'] + width, part['y'] + height)

    def core(self, sites):
        """The box around every row."""
        if not self.rows:
            raise LayoutError(f'{self.path}: no rows')
        missing = {site for site, *_ in self.rows} - set(sites)
        if missing:
            raise LayoutError(f'{self.path}: no LEF size for the sites {sorted(missing)}')
        return (min(x for _, x, _, _ in self.rows), min(y for _, _, y, _ in self.rows),
                max(right for _, _, _, right in self.rows),
                max(y + sites[site][1] for site, _, y, _ in self.rows))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def layer_number(name):
    match = re.fullmatch(r'M(\d+)', name)
    return int(match.group(1)) if match else None
