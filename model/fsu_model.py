COMPONENTS = 16
TERMS = 3
WINDOW_COLUMNS = 32
WINDOW_ROWS = 16
LINE_TEXELS = 256
COLUMN_LIMIT = 30
ROW_LIMIT = 14

PLANE_TEXEL = 0
LINE_TEXEL = 1
SWAP = 2

ERR_CLAMP = 1 << 0
ERR_FILL_CMD = 1 << 2

# coordinate (0 x, 1 y, 2 z) read by each term's plane column, plane row and line
TERM_AXES = ((0, 1, 2), (0, 2, 1), (1, 2, 0))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def texel_components(data):
    return tuple(to_signed(data >> (8 * k), 8) for k in range(COMPONENTS))


def texel_data(components):
    return sum((value & 0xFF) << (8 * k) for k, value in enumerate(components))


def decode_plane_axis(coordinate, origin, limit):
    """Return (first texel, fraction, error) for a plane column or row."""
    integer = coordinate >> 8
    fraction = coordinate & 0xFF
    if integer < origin:
        return 0, 0, True
    if integer - origin <= limit:
        return integer - origin, fraction, False
    return limit, 255, True


def decode_line_axis(coordinate):
    integer = coordinate >> 8
    if integer == 255:
        return 254, 255, True
    return integer, coordinate & 0xFF, False


def lerp(first, second, fraction):
    return first * (256 - fraction) + second * fraction


def plane_vertical(t00, t01, t10, t11, fc, fr):
    """t00..t11 are (c, r), (c+1, r), (c, r+1), (c+1, r+1)."""
    return lerp(lerp(t00, t01, fc), lerp(t10, t11, fc), fr)


def round8(value):
    return (value + 128) >> 8


def plane_interpolant(t00, t01, t10, t11, fc, fr):
    return round8(plane_vertical(t00, t01, t10, t11, fc, fr))


def line_interpolant(l0, l1, fl):
    return lerp(l0, l1, fl)


def round16(total):
    return (total + 32768) >> 16


def feature(products):
    return sat16(round16(sum(products)))


def density(features):
    return min(max(sum(features[0:4]), 0), 65535)


def pack_features(tag, features):
    packed = (tag & 0xFFFF) | (density(features) << 16)
    for k in range(12):
        packed |= (features[4 + k] & 0xFFFF) << (32 + 16 * k)
    return packed


def pack_sample(x, y, z, tag=0):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | (tag & 0xFFFF) << 48


def fill_address(command, term=0, row=0, column=0):
    return command << 14 | term << 12 | row << 8 | column


def swap_data(origins):
    """origins: per term (column origin, row origin)."""
    return sum((column | row << 8) << (16 * t) for t, (column, row) in enumerate(origins))


class FieldSampler:
    """Fill sequences whose outcome the specification leaves open raise ValueError, so that no case
    can depend on them: an odd beat that does not follow the even beat of its own word, a swap between
    the two beats of a word, and unused address or data bits set."""

    def __init__(self):
        # planes[term][buffer][row][column] and lines[term][texel] hold component tuples or None
        self.planes = [[[[None] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)] for _ in range(2)]
                       for _ in range(TERMS)]
        self.lines = [[None] * LINE_TEXELS for _ in range(TERMS)]
        self.current = 0
        self.origins = [(0, 0)] * TERMS
        self.even_beat = None
        self.clamp_count = 0
        self.err_status = 0
        self.stats = {}
        self.sums = []

    def count(self, name, amount=1):
        self.stats[name] = self.stats.get(name, 0) + amount

    # fill port

    def fill(self, address, data):
        """Apply one fill beat. Return the written word as (kind, term, row, word) or None."""
        if not 0 <= address < 1 << 16 or not 0 <= data < 1 << 128:
            raise ValueError("fill beat out of range")
        command = address >> 14
        term = address >> 12 & 3
        if command == 3 or (command != SWAP and term == 3):
            self.err_status |= ERR_FILL_CMD
            self.count("reserved beats")
            return None

        if command == SWAP:
            if address & 0x3FFF or data >> 48:
                raise ValueError("swap beat with unused bits set")
            if self.even_beat is not None:
                raise ValueError("swap between the two beats of a word")
            self.current ^= 1
            self.origins = [(data >> 16 * t & 0xFF, data >> (16 * t + 8) & 0xFF) for t in range(TERMS)]
            self.count("swaps")
            return None

        if command == PLANE_TEXEL and address & 0xE0:
            raise ValueError("plane beat with column bits 7:5 set")
        if command == LINE_TEXEL and address & 0xF00:
            raise ValueError("line beat with row bits set")

        if address & 1 == 0:
            if self.even_beat is not None:
                self.count("dropped even beats")
            self.even_beat = (address, data)
            return None

        if self.even_beat is None:
            raise ValueError("odd beat without an even beat before it")
        even_address, even_data = self.even_beat
        if even_address != address & ~1:
            raise ValueError("even and odd beats of different words")
        self.even_beat = None

        pair = (texel_components(even_data), texel_components(data))
        column = address & 0xFE
        if command == PLANE_TEXEL:
            row = address >> 8 & 0xF
            self.planes[term][self.current ^ 1][row][column:column + 2] = pair
            self.count("plane words")
            return ("plane", term, row, column >> 1)
        self.lines[term][column:column + 2] = pair
        self.count("line words")
        return ("line", term, 0, column >> 1)

    # sample port

    def sample(self, data):
        """Return (feat_data, clamped) for one sample word."""
        if not 0 <= data < 1 << 64:
            raise ValueError("sample word out of range")
        coordinates = [data >> (16 * a) & 0xFFFF for a in range(3)]
        tag = data >> 48

        clamped = False
        terms = []
        for term, (column_axis, row_axis, line_axis) in enumerate(TERM_AXES):
            column_origin, row_origin = self.origins[term]
            c, fc, column_error = decode_plane_axis(coordinates[column_axis], column_origin, COLUMN_LIMIT)
            r, fr, row_error = decode_plane_axis(coordinates[row_axis], row_origin, ROW_LIMIT)
            i, fl, line_error = decode_line_axis(coordinates[line_axis])
            clamped |= column_error or row_error or line_error

            plane = self.planes[term][self.current]
            texels = (plane[r][c], plane[r][c + 1], plane[r + 1][c], plane[r + 1][c + 1])
            line_texels = (self.lines[term][i], self.lines[term][i + 1])
            if None in texels or None in line_texels:
                raise ValueError(f"sample reads an unwritten texel of term {term}")
            terms.append((texels, fc, fr, line_texels, fl))

        if clamped:
            self.clamp_count = min(self.clamp_count + 1, 0xFFFF)
            self.err_status |= ERR_CLAMP
            self.count("clamped samples")

        features = []
        self.sums = []
        for k in range(COMPONENTS):
            products = []
            for texels, fc, fr, line_texels, fl in terms:
                vertical = plane_vertical(*(t[k] for t in texels), fc, fr)
                line = line_interpolant(line_texels[0][k], line_texels[1][k], fl)
                products.append(round8(vertical) * line)
                if vertical & 0xFF == 0x80:
                    self.count("plane rounding ties")
            self.sums.append(sum(products))
            if sum(products) & 0xFFFF == 0x8000:
                self.count("feature rounding ties")
            if round16(sum(products)) != feature(products):
                self.count("saturated features")
            features.append(feature(products))

        self.count("samples")
        if sum(features[0:4]) < 0:
            self.count("density clamped at 0")
        if sum(features[0:4]) > 65535:
            self.count("density clamped at 65535")
        return pack_features(tag, features), clamped
