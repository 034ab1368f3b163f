# ============================================================================
# nfhd_model.py - bit-exact reference model of Narbonne-FHD
# ============================================================================

import collections

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ETHERTYPE_ECPRI     = 0xAEFE
ETHERTYPE_VLAN      = 0x8100
MESSAGE_IQ          = 0x00
MESSAGE_CONFIG      = 0x3F

CARRIER_PRBS_MAX    = 273
TILE_PRBS           = 16
PRB_SUBCARRIERS     = 12
TILE_SUBCARRIERS    = TILE_PRBS * PRB_SUBCARRIERS
STREAMS             = 8
PORTS               = 4
SLOTS               = 2

METHOD_BFP          = 0
METHOD_MULAW        = 1
METHOD_PLAIN        = 2

COMP_BFP8           = 0x0008
COMP_BFP9           = 0x0009
COMP_BFP12          = 0x000C
COMP_BFP14          = 0x000E
COMP_MULAW          = 0x0108
COMP_PLAIN          = 0x0210
LEGAL_COMP          = (COMP_BFP8, COMP_BFP9, COMP_BFP12, COMP_BFP14, COMP_MULAW, COMP_PLAIN)

# Partition registers
REG_CARRIER_PRBS    = 0x00
REG_STREAM_ENABLE   = 0x01
REG_DEADLINE        = 0x02
REG_EAXC_ID         = 0x08
REG_COMP            = 0x10
REG_SCALE           = 0x18
REG_TOP             = 0x40

# Top settings
TOP_ALIGN_TIMEOUT   = 0x00
TOP_PORT_ENABLE     = 0x01
TOP_CARRIER_PRBS    = 0x02

# Counter select
COUNTER_NAMES       = ('packets', 'discarded', 'error', 'duplicate', 'late',
                       'invalid', 'third_tile', 'deadline', 'old', 'zero_filled')


# ----------------------------------------------------------------------------
# Compression formats
# ----------------------------------------------------------------------------

def comp_method(code):
    return (code >> 8) & 3


def comp_width(code):
    return code & 0x1F


def prb_bytes(code):
    method = comp_method(code)
    width = comp_width(code)
    if method == METHOD_PLAIN:
        return 3 * width
    return 1 + 3 * width


def pack_fields(values, width):
    accumulator = 0
    for value in values:
        accumulator = (accumulator << width) | (value & ((1 << width) - 1))
    return accumulator.to_bytes(len(values) * width // 8, 'big')


def unpack_fields(data, width, count):
    accumulator = int.from_bytes(data, 'big')
    values = []
    for i in range(count):
        field = (accumulator >> ((count - 1 - i) * width)) & ((1 << width) - 1)
        if field >> (width - 1):
            field -= 1 << width
        values.append(field)
    return values


def encode_prb(code, parameter, fields):
    # fields: 24 samples, I then Q per subcarrier; mu-law fields are codes 0..255
    width = comp_width(code)
    body = pack_fields(fields, width)
    if comp_method(code) == METHOD_PLAIN:
        return body
    return bytes([parameter & 0xFF]) + body


def mulaw_mantissa(code):
    inverted = (~code) & 0xFF
    segment = (inverted >> 4) & 7
    magnitude = ((((inverted & 0xF) << 1) + 33) << segment) - 33
    return -magnitude if inverted & 0x80 else magnitude


def sample_value(code, parameter, field):
    method = comp_method(code)
    if method == METHOD_PLAIN:
        return field
    exponent = parameter & 0xF
    if method == METHOD_MULAW:
        return mulaw_mantissa(field & 0xFF) << exponent
    return field << exponent


def align_value(value, scale):
    if scale > 0:
        value = (value + (1 << (scale - 1))) >> scale
    return max(-32768, min(32767, value))


def decode_prb(code, data, scale):
    # Returns the 12 I/Q words of one PRB
    method = comp_method(code)
    width = comp_width(code)
    if method == METHOD_PLAIN:
        parameter = 0
        payload = data
    else:
        parameter = data[0]
        payload = data[1:]
    if method == METHOD_MULAW:
        fields = list(payload)
    else:
        fields = unpack_fields(payload, width, 2 * PRB_SUBCARRIERS)
    words = []
    for subcarrier in range(PRB_SUBCARRIERS):
        i_value = align_value(sample_value(code, parameter, fields[2 * subcarrier]), scale)
        q_value = align_value(sample_value(code, parameter, fields[2 * subcarrier + 1]), scale)
        words.append(((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF))
    return words


# ----------------------------------------------------------------------------
# Symbol numbers
# ----------------------------------------------------------------------------

def symbol_fields(absolute):
    frame_id = (absolute // 280) % 256
    within = absolute % 280
    return frame_id, within // 28, (within % 28) // 14, within % 14


def symbol_number(frame_id, subframe, slot, symbol):
    return (280 * frame_id + 14 * (2 * subframe + slot) + symbol) % 256


def symbol_newer(a, b):
    return 1 <= ((a - b) % 256) <= 127


def symbol_oldest(symbols):
    oldest = None
    for symbol in symbols:
        if oldest is None or symbol_newer(oldest, symbol):
            oldest = symbol
    return oldest


def key_newer(a, b):
    # Tile or beat keys (symbol, index)
    if a[0] != b[0]:
        return symbol_newer(a[0], b[0])
    return a[1] > b[1]


# ----------------------------------------------------------------------------
# Frame building
# ----------------------------------------------------------------------------

DESTINATION = bytes([0x02, 0x4E, 0x46, 0x48, 0x44, 0x00])
SOURCE      = bytes([0x02, 0x52, 0x55, 0x00, 0x00, 0x01])


def ethernet_header(vlan=None, ethertype=ETHERTYPE_ECPRI):
    header = DESTINATION + SOURCE
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, 'big') + (vlan & 0xFFFF).to_bytes(2, 'big')
    return header + ethertype.to_bytes(2, 'big')


def ecpri_header(message, payload_size, revision=1, concatenation=0):
    return bytes([(revision << 4) | concatenation, message]) + (payload_size & 0xFFFF).to_bytes(2, 'big')


def application_header(frame_id, subframe, slot, symbol, direction=0, version=1, filter_index=0):
    return bytes([(direction << 7) | (version << 4) | filter_index,
                  frame_id & 0xFF,
                  ((subframe & 0xF) << 4) | ((slot >> 2) & 0xF),
                  ((slot & 3) << 6) | (symbol & 0x3F)])


def section_header(section_id, start_prb, num_prb, rb=0, sym_inc=0):
    return bytes([(section_id >> 4) & 0xFF,
                  ((section_id & 0xF) << 4) | (rb << 3) | (sym_inc << 2) | ((start_prb >> 8) & 3),
                  start_prb & 0xFF,
                  num_prb & 0xFF])


def pad_frame(frame):
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


class IqFrame:
    # An IQ frame with the byte offset of each section body, for marks and patches

    def __init__(self, eaxc, absolute_symbol, sections, vlan=None, sequence=0, payload_adjust=0,
                 cut=None, direction=0, version=1, revision=1, message=MESSAGE_IQ, ethertype=ETHERTYPE_ECPRI,
                 fields=None, trailing=b''):
        header = ethernet_header(vlan, ethertype)
        self.header_bytes = len(header)
        frame_id, subframe, slot, symbol = fields if fields is not None else symbol_fields(absolute_symbol)
        body = bytes()
        self.section_offsets = []
        base = len(header) + 4 + 8
        for section in sections:
            self.section_offsets.append(base + len(body) + 4)
            body += section
        body += trailing
        payload = (eaxc & 0xFFFF).to_bytes(2, 'big') + (sequence & 0xFFFF).to_bytes(2, 'big')
        payload += application_header(frame_id, subframe, slot, symbol, direction, version)
        payload += body
        data = header + ecpri_header(message, len(payload) + payload_adjust, revision) + payload
        if cut is not None:
            data = data[:cut]
        self.application_offset = len(header) + 8
        self.data = pad_frame(data)


def section_bytes(section_id, start_prb, prb_bodies, rb=0, sym_inc=0, num_prb=None):
    count = len(prb_bodies) if num_prb is None else num_prb
    return section_header(section_id, start_prb, count, rb, sym_inc) + b''.join(prb_bodies)


def config_frame(records, vlan=None, payload_adjust=0, cut=None):
    payload = b''
    for address, value in records:
        payload += bytes([address & 0xFF, 0]) + (value & 0xFFFF).to_bytes(2, 'big')
    data = ethernet_header(vlan) + ecpri_header(MESSAGE_CONFIG, len(payload) + payload_adjust) + payload
    if cut is not None:
        data = data[:cut]
    return pad_frame(data)


def frame_beats(data):
    # (word, keep, last) per 64-bit beat, byte i in bits 8i+7..8i
    beats = []
    count = (len(data) + 7) // 8
    for index in range(count):
        chunk = data[8 * index:8 * index + 8]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, 'little'), keep, index == count - 1))
    return beats


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Tile:

    def __init__(self, key, prbs, stream_enable):
        self.key = key
        self.prbs = prbs
        self.stream_enable = stream_enable
        self.present = [0] * STREAMS
        self.uncertain = [0] * STREAMS
        self.words = [[0] * (prbs * PRB_SUBCARRIERS) for _ in range(STREAMS)]
        self.released = False
        self.by_deadline = False

    def full(self):
        mask = (1 << self.prbs) - 1
        for stream in range(STREAMS):
            if (self.stream_enable >> stream) & 1 and self.present[stream] != mask:
                return False
        return True

    def beats(self):
        # (symbol, subcarrier, missing, uncertain, data) in output order
        result = []
        for local in range(self.prbs * PRB_SUBCARRIERS):
            prb = local // PRB_SUBCARRIERS
            missing = 0
            uncertain = 0
            data = 0
            for stream in range(STREAMS):
                if (self.uncertain[stream] >> prb) & 1:
                    uncertain |= 1 << stream
                if (self.present[stream] >> prb) & 1:
                    data |= self.words[stream][local] << (32 * stream)
                else:
                    missing |= 1 << stream
            result.append((self.key[0], TILE_SUBCARRIERS * self.key[1] + local, missing, uncertain, data))
        return result


class Partition:

    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.carrier_prbs = CARRIER_PRBS_MAX
        self.stream_enable = 0xFF
        self.deadline = 8192
        self.eaxc = list(range(STREAMS))
        self.comp = [COMP_BFP9] * STREAMS
        self.scale = [0] * STREAMS
        self.counters = dict((name, 0) for name in COUNTER_NAMES[:8])
        self.either = dict(duplicate=0, late=0)
        self.held = False
        self.completed = {}
        self.open_tiles = []
        self.last_released = None
        self.released = []
        self.top_writes = []
        self.completions = []

    # Tile bookkeeping

    def _newer_than_released(self, key):
        return self.last_released is None or key_newer(key, self.last_released)

    def _find_open(self, key):
        for tile in self.open_tiles:
            if tile.key == key:
                return tile
        return None

    def _oldest_open(self):
        oldest = None
        for tile in self.open_tiles:
            if oldest is None or key_newer(oldest.key, tile.key):
                oldest = tile
        return oldest

    def _release(self, tile, by_deadline):
        tile.released = True
        tile.by_deadline = by_deadline
        self.open_tiles.remove(tile)
        self.released.append(tile)
        self.last_released = tile.key
        if by_deadline:
            self.counters['deadline'] += 1

    def _release_full(self, completion=None):
        while self.open_tiles:
            oldest = self._oldest_open()
            if not oldest.full():
                return
            self._release(oldest, False)
            if completion is not None:
                self.completed[oldest.key] = completion

    def expire_oldest(self):
        oldest = self._oldest_open()
        if oldest is not None:
            self._release(oldest, True)
            self._release_full()

    def expire_all(self):
        while self.open_tiles:
            self.expire_oldest()

    def _open(self, key):
        prbs = min(TILE_PRBS, self.carrier_prbs - TILE_PRBS * key[1])
        tile = Tile(key, prbs, self.stream_enable)
        self.open_tiles.append(tile)
        return tile

    # Frames

    def receive(self, data, error=False, frame_tag=None, expire_in_section=None, held=False):
        # expire_in_section: index of a section during which its first tile reaches its deadline.
        # held: the frame's beats reach the partition back to back, as after a stalled input.
        self.frame_tag = frame_tag
        self.held = held
        self.completed = {}
        length = len(data)
        position = 12
        if length < 14:
            self.counters['discarded'] += 1
            return
        ethertype = int.from_bytes(data[12:14], 'big')
        if ethertype == ETHERTYPE_VLAN:
            if length < 18:
                self.counters['discarded'] += 1
                return
            position = 16
            ethertype = int.from_bytes(data[16:18], 'big')
        position += 2
        if ethertype != ETHERTYPE_ECPRI or length < position + 4:
            self.counters['discarded'] += 1
            return
        revision = data[position] >> 4
        message = data[position + 1]
        payload_size = int.from_bytes(data[position + 2:position + 4], 'big')
        if revision != 1 or message not in (MESSAGE_IQ, MESSAGE_CONFIG):
            self.counters['discarded'] += 1
            return
        start = position + 4
        end = start + payload_size
        truncated = length < end
        if message == MESSAGE_CONFIG:
            for index in range(payload_size // 4):
                record = start + 4 * index
                if record + 4 > length:
                    break
                self._apply_record(data[record], int.from_bytes(data[record + 2:record + 4], 'big'))
            self._packet_end(error or truncated, [])
            return
        if payload_size < 8:
            self.counters['discarded'] += 1
            return
        if length < start + 8:
            # Ends inside the application header: truncated, nothing reached the scoreboard
            self._packet_end(True, [])
            return
        eaxc = int.from_bytes(data[start:start + 2], 'big')
        application = data[start + 4:start + 8]
        direction = application[0] >> 7
        version = (application[0] >> 4) & 7
        frame_id = application[1]
        subframe = application[2] >> 4
        slot = ((application[2] & 0xF) << 2) | (application[3] >> 6)
        symbol_id = application[3] & 0x3F
        if direction != 0 or version != 1 or subframe > 9 or slot > 1 or symbol_id > 13:
            self.counters['discarded'] += 1
            return
        stream = None
        for candidate in range(STREAMS):
            if self.eaxc[candidate] == eaxc and (self.stream_enable >> candidate) & 1:
                stream = candidate
                break
        if stream is None:
            self.counters['discarded'] += 1
            return
        symbol = symbol_number(frame_id, subframe, slot, symbol_id)
        limit = min(end, length)
        cursor = start + 8
        written = []
        stalled = False
        bad = error or truncated
        section_index = 0
        while cursor < end:
            if end - cursor < 4 or cursor + 4 > length:
                bad = True
                break
            header = data[cursor:cursor + 4]
            section_id = (header[0] << 4) | (header[1] >> 4)
            rb = (header[1] >> 3) & 1
            sym_inc = (header[1] >> 2) & 1
            start_prb = ((header[1] & 3) << 8) | header[2]
            num_prb = header[3]
            code = self.comp[stream]
            if num_prb == 0 or code not in LEGAL_COMP:
                self.counters['invalid'] += 1
                break
            size = num_prb * prb_bytes(code)
            body = cursor + 4
            if body + size > end:
                bad = True
                break
            if rb or sym_inc or num_prb > 16 or start_prb + num_prb > self.carrier_prbs:
                self.counters['invalid'] += 1
                cursor = body + size
                section_index += 1
                continue
            available = min(num_prb, max(0, (limit - body) // prb_bytes(code)))
            stalled = self._section(stream, symbol, start_prb, num_prb, data[body:body + size], code,
                                    self.scale[stream], available, written, stalled, body,
                                    expire_in_section == section_index)
            if body + size > length:
                bad = True
                break
            cursor = body + size
            section_index += 1
        self._packet_end(bad, written)

    def _packet_end(self, bad, written):
        if bad:
            self.counters['error'] += 1

            # A tile released before the packet end keeps the packet's samples unflagged. That holds
            # for a tile completed by the bad frame's last beat too, since its release and the
            # rollback meet in one cycle and the release wins.
            for tile, stream, prb in written:
                if not tile.released:
                    tile.present[stream] &= ~(1 << prb)
        else:
            self.counters['packets'] += 1

    def _section(self, stream, symbol, start_prb, num_prb, body, code, scale, available, written,
                 stalled, body_offset, expire):
        prbs = list(range(start_prb, start_prb + num_prb))

        # Late PRBs. A tile completed earlier in this packet is released in the cycle after its last
        # write, so a header that follows at once in beats that were held back is matched before
        # the release and finds a duplicate. Other headers of the packet may fall on either side.
        live = [prb for prb in prbs if self._newer_than_released((symbol, prb // TILE_PRBS))]
        window = [prb for prb in prbs if (symbol, prb // TILE_PRBS) in self.completed]
        held_duplicate = False
        either = False
        if window:
            completion = self.completed[(symbol, window[0] // TILE_PRBS)]
            if self.held and body_offset - 4 == completion + 1:
                held_duplicate = True
            else:
                either = True
        if not live:
            if held_duplicate:
                self.counters['duplicate'] += 1
            elif either:
                self.either['duplicate'] += 1
                self.either['late'] += 1
            else:
                self.counters['late'] += 1
            return stalled

        # Slots
        while True:
            keys = sorted(set((symbol, prb // TILE_PRBS) for prb in live), key=lambda k: k[1])
            needed = [key for key in keys if self._find_open(key) is None]
            if len(self.open_tiles) + len(needed) <= SLOTS:
                break
            if not stalled:
                self.counters['third_tile'] += 1
                stalled = True
            self.expire_oldest()
            live = [prb for prb in live if self._newer_than_released((symbol, prb // TILE_PRBS))]
            if not live:
                return stalled
        for key in needed:
            self._open(key)

        # Duplicates
        accepted = []
        duplicate = False
        for prb in live:
            tile = self._find_open((symbol, prb // TILE_PRBS))
            if (tile.present[stream] >> (prb % TILE_PRBS)) & 1:
                duplicate = True
            else:
                accepted.append(prb)
        if duplicate or held_duplicate:
            self.counters['duplicate'] += 1
        elif either:
            self.either['duplicate'] += 1

        # Writes
        size = prb_bytes(code)
        expiring = self._find_open((symbol, start_prb // TILE_PRBS)) if expire else None
        for prb in accepted:
            index = prb - start_prb
            if index >= available:
                break
            tile = self._find_open((symbol, prb // TILE_PRBS))
            if tile is None:
                continue
            local = prb % TILE_PRBS
            words = decode_prb(code, body[index * size:(index + 1) * size], scale)
            tile.words[stream][local * PRB_SUBCARRIERS:(local + 1) * PRB_SUBCARRIERS] = words
            tile.present[stream] |= 1 << local
            if tile is expiring:
                tile.uncertain[stream] |= 1 << local
            written.append((tile, stream, local))
            last_byte = body_offset + (index + 1) * size - 1
            if tile.full() and tile is self._oldest_open():
                self.completions.append((tile.key, self.frame_tag, last_byte))
            self._release_full(last_byte)
        if expiring is not None and not expiring.released:
            # Deadline somewhere inside the section: PRBs of this section in the tile may be missing
            for prb in prbs:
                if prb // TILE_PRBS == expiring.key[1]:
                    expiring.uncertain[stream] |= 1 << (prb % TILE_PRBS)
            self._release(expiring, True)
            self._release_full()
        return stalled

    def _apply_record(self, address, value):
        if address == REG_CARRIER_PRBS:
            self._layout_wait()
            if 1 <= (value & 0x1FF) <= CARRIER_PRBS_MAX:
                self.carrier_prbs = value & 0x1FF
        elif address == REG_STREAM_ENABLE:
            self._layout_wait()
            self.stream_enable = value & 0xFF
        elif address == REG_DEADLINE:
            self.deadline = value if value else 65536
        elif REG_EAXC_ID <= address < REG_EAXC_ID + STREAMS:
            self._layout_wait()
            self.eaxc[address - REG_EAXC_ID] = value
        elif REG_COMP <= address < REG_COMP + STREAMS:
            self.comp[address - REG_COMP] = value & 0x31F
        elif REG_SCALE <= address < REG_SCALE + STREAMS:
            self.scale[address - REG_SCALE] = value & 0xF
        elif REG_TOP <= address < REG_TOP + 0x40:
            self.top_writes.append((address - REG_TOP, value))

    def _layout_wait(self):
        # Open tiles can only leave at their deadline while the input waits
        self.expire_all()

    def take_released(self):
        tiles = self.released
        self.released = []
        return tiles

    def take_top_writes(self):
        writes = self.top_writes
        self.top_writes = []
        return writes


# ----------------------------------------------------------------------------
# Top settings and sequencer
# ----------------------------------------------------------------------------

class Sequencer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.align_timeout = 16384
        self.port_enable = 0xF
        self.carrier_prbs = CARRIER_PRBS_MAX
        self.last_symbol = None
        self.position = None
        self.queues = [collections.deque() for _ in range(PORTS)]
        self.old = [0] * PORTS
        self.zero_filled = [0] * PORTS

    def write(self, address, value):
        if address == TOP_ALIGN_TIMEOUT:
            self.align_timeout = value if value else 65536
        elif address == TOP_PORT_ENABLE:
            self.port_enable = value & 0xF
        elif address == TOP_CARRIER_PRBS:
            self.carrier_prbs = value & 0x1FF

    def apply(self, writes_by_port):
        # Writes of one cycle, applied in port order
        for port in range(PORTS):
            for address, value in writes_by_port[port]:
                self.write(address, value)

    def _drop_old(self, port, key):
        queue = self.queues[port]
        while queue and key_newer(key, queue[0][:2]):
            queue.popleft()
            self.old[port] += 1

    def run(self, beats_by_port):
        # Beats (symbol, subcarrier, missing, uncertain, data) per port; returns the eq beats
        # (port, symbol, subcarrier, missing, uncertain, data) up to the point where the sequencer idles
        for port in range(PORTS):
            self.queues[port].extend(beats_by_port[port])
        enabled = [port for port in range(PORTS) if (self.port_enable >> port) & 1]
        for port in range(PORTS):
            if port not in enabled:
                self.queues[port].clear()
        output = []
        while True:
            if self.position is None:
                if self.last_symbol is not None:
                    for port in enabled:
                        queue = self.queues[port]
                        while queue and not symbol_newer(queue[0][0], self.last_symbol):
                            queue.popleft()
                            self.old[port] += 1
                heads = [self.queues[port][0][0] for port in enabled if self.queues[port]]
                if not heads:
                    return output
                self.position = (symbol_oldest(heads), 0, 0)
            symbol, subcarrier, index = self.position
            for port in enabled:
                self._drop_old(port, (symbol, subcarrier) if port >= enabled[index] else (symbol, subcarrier + 1))
            if not any(self.queues[port] for port in enabled):
                return output
            port = enabled[index]
            queue = self.queues[port]
            if queue and queue[0][:2] == (symbol, subcarrier):
                _, _, missing, uncertain, data = queue.popleft()
                output.append((port, symbol, subcarrier, missing, uncertain, data))
            else:
                output.append((port, symbol, subcarrier, 0xFF, 0, 0))
                self.zero_filled[port] += 1
            index += 1
            if index == len(enabled):
                index = 0
                subcarrier += 1
            if subcarrier == PRB_SUBCARRIERS * self.carrier_prbs:
                self.position = None
                self.last_symbol = symbol
            else:
                self.position = (symbol, subcarrier, index)


# ----------------------------------------------------------------------------
# Worked values of the specification
# ----------------------------------------------------------------------------

WORKED_VALUES = (
    (COMP_BFP9, 0x0FF, 2, 0, 1020, 1020),
    (COMP_BFP9, 0x100, 7, 0, -32768, -32768),
    (COMP_BFP9, 0x0FF, 8, 0, 65280, 32767),
    (COMP_BFP12, 0x801, 4, 3, -32752, -4094),
    (COMP_BFP14, 0x2001, 15, 15, -268402688, -8191),
    (COMP_MULAW, 0x00, 0, 0, -8031, -8031),
    (COMP_MULAW, 0x80, 0, 0, 8031, 8031),
    (COMP_MULAW, 0xFF, 0, 0, 0, 0),
    (COMP_MULAW, 0x7F, 0, 0, 0, 0),
    (COMP_MULAW, 0xEA, 1, 0, 106, 106),
    (COMP_MULAW, 0x00, 4, 0, -128496, -32768),
    (COMP_PLAIN, 0xFFFD, 0, 1, -3, -1),
    (COMP_PLAIN, 0xFFFF, 0, 1, -1, 0),
    (COMP_PLAIN, 0x0003, 0, 1, 3, 2),
    (COMP_PLAIN, 0x8000, 0, 1, -32768, -16384),
)


def check_worked_values():
    for code, field, exponent, scale, value, result in WORKED_VALUES:
        width = comp_width(code)
        if comp_method(code) == METHOD_MULAW:
            signed = field
        else:
            signed = field - (1 << width) if field >> (width - 1) else field
        computed = sample_value(code, exponent, signed)
        if computed != value or align_value(computed, scale) != result:
            raise AssertionError('worked value %s %#x: %d %d' % (hex(code), field, computed,
                                                                 align_value(computed, scale)))

        # Same sample through a whole PRB
        fields = [signed] * (2 * PRB_SUBCARRIERS)
        words = decode_prb(code, encode_prb(code, exponent, fields), scale)
        if words[0] & 0xFFFF != result & 0xFFFF:
            raise AssertionError('worked value through a PRB %s %#x' % (hex(code), field))


if __name__ == '__main__':
    check_worked_values()
    print('worked values: %d passed, 0 failed' % len(WORKED_VALUES))
